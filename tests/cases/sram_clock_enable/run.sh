#!/bin/sh
# Runs from the repository root: sh tests/cases/sram_clock_enable/run.sh [PATCHED_SOURCE] [BUILD_FOLDER]
set -u
SOURCE=${1:-build/hkc_lp/src}
OUT=${2:-build/sram-clock-enable/cases}
CASE=tests/cases/sram_clock_enable
ROOT=$OUT/commit_write_unclocked
MESSAGE="hkc_sram_256x128: access without a macro clock edge"
INSTANCE="u_valstore.u_value_ram_w0_s[0-3].macro_clocked"

# EDITED COPY
# The way-0 value SRAMs' clock enable loses the commit's write term, so a commit to way 0 writes four
# macros whose clock stays low.
rm -rf $ROOT
mkdir -p $ROOT
cp -r $SOURCE/rtl $SOURCE/tb $ROOT/
patch -s -d $ROOT -p1 < $CASE/commit_write_unclocked.patch || { echo "ERROR the patch does not apply"; exit 1; }

# BUILD
# Sources in the order of the release's design file, taken from the edited copy.
files=$(python3 -c 'import json,os; d=json.load(open("lp/hkc_lp_reset.json")); print(" ".join(["tb/"+os.path.basename(f) for f in d["bench"]["files"]]+["rtl/"+os.path.basename(f) for f in d["files"]]))')
cd $ROOT
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -j 4 --Mdir obj --top-module hkc_tb -o sim \
  $files $(ls tb/models/*.v) > build.log 2>&1 || { echo "ERROR the build failed, see $ROOT/build.log"; exit 1; }

# RUN
# The workload run commits during traffic. It must fail on the wrapper's assertion, in that instance.
timeout 300 obj/sim +test=workload +period_ns=0.941 > run.log 2>&1
rc=$?
last=$(grep -E '^BENCH (PASS|FAIL)' run.log | tail -1)
if [ $rc -ne 0 ] && [ "$last" != "BENCH PASS" ] && grep "$MESSAGE" run.log | grep -q "$INSTANCE"; then
  echo "workload run on the edited RTL failed as expected (exit $rc)"
  grep -m 1 "$MESSAGE" run.log
else
  echo "ERROR the workload run ended with exit $rc and '$last' without '$MESSAGE' in $INSTANCE"
  exit 1
fi
