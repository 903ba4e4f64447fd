#!/bin/sh
# Runs every bench run of a design file (design.json unless given) in Poppy, the four-state simulator, from the repository root.
# With a release name, a failing run that signoff/pending lists as four-state/NAME/RUN is counted as a listed miss.
set -u
DESIGN=${1:-design.json}
OUT=${2:-build/bench-four-state}
NAME=${3:-}
mkdir -p $OUT
python3 -c 'import json,glob,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"]+d["files"]+sorted(glob.glob("tb/models/*.v"))))' "$DESIGN" > $OUT/files.f
python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN" > $OUT/runs.txt

listed() {
  [ -n "$NAME" ] && grep -q "^four-state/$NAME/$1[[:space:]]" signoff/pending
}

passed=0
failed=0
missed=0
while read -r args; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  timeout 900 poppy sim -f $OUT/files.f --top hkc_tb --seed 1 --threads 4 --build-threads 4 --cache $OUT/cache \
    $args +period_ns=0.941 > $OUT/$name.log 2>&1 < /dev/null
  rc=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' $OUT/$name.log | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    if listed "$name"; then
      failed=$((failed + 1)); echo "$name PASS, but signoff/pending lists it as a miss"
    else
      passed=$((passed + 1)); echo "$name PASS"
    fi
  elif listed "$name"; then
    missed=$((missed + 1)); echo "$name FAIL (exit $rc), a listed miss"
  else
    failed=$((failed + 1)); echo "$name FAIL (exit $rc)"
  fi
done < $OUT/runs.txt
echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
