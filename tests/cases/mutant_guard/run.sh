#!/bin/sh
# Runs from the repository root: sh tests/cases/mutant_guard/run.sh [BUILD_FOLDER]
set -u
OUT=${1:-build/mutant-guard/cases}
ROOT=$OUT/new_access
MESSAGE="commit guard: a new access reached the register map"

# EDITED COPY
# The contract run's COMMIT loses its request one edge after c without an AXI reset, and a read is waiting.
rm -rf $ROOT
mkdir -p $ROOT
cp -r design.json rtl tb $ROOT/
patch -s -d $ROOT -p1 < tests/cases/mutant_guard/new_access.patch || { echo "ERROR the patch does not apply"; exit 1; }

# BUILD
cd $ROOT
files=$(python3 -c 'import json,glob; d=json.load(open("design.json")); print(" ".join(d["bench"]["files"]+d["files"]+sorted(glob.glob("tb/models/*.v"))))')
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -j 4 --Mdir obj --top-module hkc_tb -o sim $files \
  > build.log 2>&1 || { echo "ERROR the build failed, see $ROOT/build.log"; exit 1; }

# RUN
# The run must fail, and with the commit guard's message.
timeout 300 obj/sim +test=contract +period_ns=0.941 > run.log 2>&1
rc=$?
last=$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -1)
if [ $rc -ne 0 ] && [ "$last" != "BENCH PASS" ] && grep -q "$MESSAGE" run.log; then
  echo "contract run on the edited bench failed as expected (exit $rc)"
  grep -m 2 "commit guard" run.log
else
  echo "ERROR the contract run ended with exit $rc and '$last' without '$MESSAGE'"
  exit 1
fi
