#!/bin/sh
# Runs from the repository root after make eco-rtl: sh tests/cases/delete_on_release_1_0/run.sh [BUILD_FOLDER [DESIGN]]
set -u
OUT=${1:-build/delete-on-release-1.0}
DESIGN=${2:-design.json}
BENCH=build/hkc_delete/src/tb
CASES="delete_miss delete_hit_then_get delete_armed_key delete_filter_refusal delete_filter_full
delete_status_counters_id workload_deletes"

[ -f $BENCH/hkc_tb.sv ] && [ -f $BENCH/hkc_ref.sv ] || { echo "ERROR no release 1.1 bench in $BENCH, run make eco-rtl"; exit 1; }
mkdir -p $OUT

# BUILD
# The release 1.1 bench and model against the RTL of release 1.0, or of another design file.
files=$(python3 -c 'import json,glob,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]+sorted(glob.glob("tb/models/*.v"))))' $DESIGN)
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -j 4 --Mdir $OUT/obj --top-module hkc_tb -o sim \
  $BENCH/hkc_ref.sv $BENCH/hkc_tb.sv $files > $OUT/build.log 2>&1 || { echo "ERROR the build failed, see $OUT/build.log"; exit 1; }

# RUNS
status=0
for test in delete workload; do
  timeout 300 $OUT/obj/sim +test=$test +period_ns=0.941 > $OUT/$test.log 2>&1
  rc=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' $OUT/$test.log | tail -1)
  echo "run $test: exit $rc, ${last:-no BENCH line}"
  if [ $rc -eq 0 ] || [ "$last" = "BENCH PASS" ]; then
    echo "ERROR the $test run passed on the RTL of $DESIGN"
    status=1
  fi
done

# CASES
# Every case of release 1.1 must report FAIL on release 1.0, and a case with no line at all counts as a miss.
for name in $CASES; do
  log=$OUT/delete.log
  [ $name = workload_deletes ] && log=$OUT/workload.log
  line=$(grep -E "^CASE $name (PASS|FAIL)" $log | tail -1)
  if [ "${line#CASE $name FAIL}" != "$line" ]; then
    first=$(awk -v name=$name -v on=$([ $name = workload_deletes ] && echo 1 || echo 0) '
      $0 == "delete: " name " from edge " $5 { on = 1 }
      on && /^ERROR/ { print; exit }' $log | cut -c 1-160)
    echo "$name: ${line#CASE $name } as expected"
    echo "  $first"
  else
    echo "ERROR $name: '${line:-no CASE line}' on the RTL of $DESIGN"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "every release 1.1 case failed on the RTL of $DESIGN"
else
  echo "ERROR some release 1.1 cases did not fail on the RTL of $DESIGN"
fi
exit $status
