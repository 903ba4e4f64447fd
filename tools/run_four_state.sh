#!/bin/sh
# Runs every bench run of a design file (design.json unless given) in Poppy, the four-state simulator, from the repository root.
set -u
DESIGN=${1:-design.json}
OUT=${2:-build/bench-four-state}
mkdir -p $OUT
python3 -c 'import json,glob,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]+d["files"]+sorted(glob.glob("tb/models/*.v"))))' "$DESIGN" > $OUT/files.f
python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN" > $OUT/runs.txt
passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  timeout 900 poppy sim -f $OUT/files.f --top hkc_tb --seed 1 --threads 4 --build-threads 4 --cache $OUT/cache \
    $args +period_ns=0.941 > $OUT/$name.log 2>&1 < /dev/null
  rc=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' $OUT/$name.log | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1)); echo "$name PASS"
  else
    failed=$((failed + 1)); echo "$name FAIL (exit $rc)"
  fi
done < $OUT/runs.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
