#!/bin/sh
# Runs from the repository root: sh tests/cases/lp_mutants/run.sh [BUILD_FOLDER] [RTL_FOLDER]
set -u
OUT=${1:-build/lp-mutants}
SOURCES=${2:-build/hkc_lp/src}
CASE=$(cd "$(dirname "$0")" && pwd)
DESIGN=$(pwd)/lp/hkc_lp_reset.json
SOURCES=$(cd "$SOURCES" && pwd) || { echo "ERROR no RTL folder $SOURCES"; exit 1; }
mkdir -p "$OUT" && OUT=$(cd "$OUT" && pwd)
status=0

# BUILD AND RUN ONE COPY
# run_copy NAME PATCHES: copies rtl/ and tb/, applies the patches in order, then drops the reset term of the
# gate enable at EDIT (FILE:LINE of rtl/) if one is named, builds, and runs the cases in TESTS.
TESTS=reset_gates,stale_flag,install_alias
EDIT=
run_copy() {
  name=$1
  shift
  root=$OUT/$name
  rm -rf "$root"
  mkdir -p "$root"
  cp -r "$SOURCES/rtl" "$SOURCES/tb" "$root/"
  for edit in "$@"; do
    patch -s -d "$root" -p1 < "$CASE/$edit" || { echo "ERROR $name: $edit does not apply"; return 2; }
  done
  if [ -n "$EDIT" ]; then
    sed -i -e "${EDIT#*:}s/ | ~reset_n)/)/" -e "${EDIT#*:}s/ || !reset_n)/)/" "$root/rtl/${EDIT%%:*}"
    if cmp -s "$SOURCES/rtl/${EDIT%%:*}" "$root/rtl/${EDIT%%:*}"; then
      echo "ERROR $name: no reset term to drop at $EDIT"
      return 2
    fi
  fi
  files=$(python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join("rtl/" + os.path.basename(f) for f in d["files"]))' "$DESIGN") ||
    { echo "ERROR $name: cannot read $DESIGN"; return 2; }
  (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -j 4 --Mdir obj \
    --top-module hkc_lp_mutants_tb -o sim tb/hkc_ref.sv "$CASE/lp_mutants_tb.sv" "$CASE/reset_gate_check.sv" \
    $files tb/models/*.v \
    > build.log 2>&1) || { echo "ERROR $name: the build failed, see $root/build.log"; return 2; }
  (cd "$root" && timeout 120 obj/sim +test=$TESTS +period_ns=0.941 > run.log 2>&1)
  rc=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$root/run.log" | tail -1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    return 0
  fi
  return 1
}

# Expects a failed run with the named case failing and its own message in the log.
expect_caught() {
  label=$1
  case_name=$2
  shift 2
  run_copy "$@"
  result=$?
  log=$OUT/$1/run.log
  if [ $result -eq 1 ] && grep -q "^CASE $case_name FAIL" "$log" && grep -q "ERROR at edge [0-9]*: $case_name: " "$log"; then
    echo "$label: caught by $case_name ($(grep -c "ERROR at edge [0-9]*: $case_name: " "$log") errors of its own, see $log)"
  elif [ $result -eq 2 ]; then
    status=1
  else
    echo "ERROR $label: not caught by $case_name, see $log"
    status=1
  fi
}

# CLEAN RTL
run_copy clean
result=$?
if [ $result -eq 0 ]; then
  echo "clean RTL: all three cases pass ($(grep '^reset_gates:' "$OUT/clean/run.log"))"
elif [ $result -eq 1 ]; then
  echo "ERROR clean RTL: the run failed, see $OUT/clean/run.log"
  status=1
else
  status=1
fi

# MUTANTS
expect_caught "mutant 25 (row 0 flag 8 cleared by every write to flag bank 0)" stale_flag \
  stale_flag stale_flag.patch

# Mutant 20 changes set 166's install decode only where commit_set is 230. Such an install never meets a
# request in bank 10, which the proof below shows, and bank 10's state clock is gated by its own installs
# and requests, so the wrong decode is never clocked in. The case is expected to pass on it.
run_copy install_alias install_alias.patch
result=$?
if [ $result -eq 0 ]; then
  echo "mutant 20 (set 166 compares commit_set with bit 6 at 0): not caught, as expected with scan_en at 0"
else
  echo "ERROR mutant 20: the run on it failed, see $OUT/install_alias/run.log"
  status=1
fi

# The state bank's clock gate is closed at every install into set 230, which hides mutant 20 from the ports.
# Opening bank 10's gate at each install shows that the case reaches the faulty compare.
expect_caught "mutant 20 with bank 10 clocked at every install" install_alias \
  install_alias_open_gate install_alias.patch install_alias_open_gate.patch

# GATE MUTANTS
# Each register gate's enable without its reset term, one gate at a time: the reset_gates case must find that
# gate closed during reset in each copy. The gates in the SRAM wrappers have no reset term.
TESTS=reset_gates
gate_mutants=0
for EDIT in $(cd "$SOURCES/rtl" && grep -n -E '\.enable *\(.*(\| ~reset_n|\|\| !reset_n)\)' *.v | cut -d: -f1,2); do
  gate_mutants=$((gate_mutants + 1))
  expect_caught "gate mutant $gate_mutants ($EDIT without its reset term)" reset_gates gate_$gate_mutants
done
EDIT=
TESTS=reset_gates,stale_flag,install_alias
if [ $gate_mutants -eq 0 ]; then
  echo "ERROR gate mutants: no gate enable with a reset term found in $SOURCES/rtl"
  status=1
else
  echo "gate mutants: $gate_mutants register gate enables without their reset term run"
fi

# GATE PROOF
# With scan_en at 0, no install of the insertion engine falls two edges after a hashed request, the edge at
# which that request would open its state bank's gate. The same property one edge earlier, and the proof
# over an ingress that takes a request at every edge, must both fail.
prove() {
  name=$1
  ingress=$2
  hash_delay=$3
  root=$OUT/proof_$name
  rm -rf "$root"
  mkdir -p "$root"
  sed "s/hash_valid_2));/hash_valid_$hash_delay));/" "$CASE/gate_closed_check.sv" > "$root/gate_closed_check.sv"
  cat > "$root/gate_closed.sby" <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv -noassert hkc_clock_gate.v ICGx1_ASAP7_75t_R.v hkc_ingress.v hkc_hash.v hkc_insert.v
read -formal gate_closed_check.sv
prep -top gate_closed_check

[files]
$SOURCES/rtl/hkc_clock_gate.v
$SOURCES/tb/models/ICGx1_ASAP7_75t_R.v
$ingress
$SOURCES/rtl/hkc_hash.v
$SOURCES/rtl/hkc_insert.v
$root/gate_closed_check.sv
EOF
  (cd "$root" && timeout 600 sby -f gate_closed.sby > sby.log 2>&1)
  grep -o 'DONE ([A-Z]*' "$root/sby.log" | tail -1 | cut -c7-
}

verdict=$(prove gate_closed "$SOURCES/rtl/hkc_ingress.v" 2)
if [ "$verdict" = "PASS" ]; then
  echo "gate proof: no install two edges after a hashed request (PASS)"
else
  echo "ERROR gate proof: '$verdict', see $OUT/proof_gate_closed/sby.log"
  status=1
fi
verdict=$(prove one_edge_earlier "$SOURCES/rtl/hkc_ingress.v" 1)
if [ "$verdict" = "FAIL" ]; then
  echo "gate proof one edge earlier: fails as it must"
else
  echo "ERROR gate proof one edge earlier: '$verdict' where it must fail, see $OUT/proof_one_edge_earlier/sby.log"
  status=1
fi
mkdir -p "$OUT/every_edge"
sed 's/in_valid <= req_valid & ~in_valid;/in_valid <= req_valid;/' "$SOURCES/rtl/hkc_ingress.v" > "$OUT/every_edge/hkc_ingress.v"
if cmp -s "$SOURCES/rtl/hkc_ingress.v" "$OUT/every_edge/hkc_ingress.v"; then
  echo "ERROR gate proof: the ingress spacing line was not found"
  status=1
else
  verdict=$(prove every_edge "$OUT/every_edge/hkc_ingress.v" 2)
  if [ "$verdict" = "FAIL" ]; then
    echo "gate proof over an ingress without request spacing: fails as it must"
  else
    echo "ERROR gate proof without request spacing: '$verdict' where it must fail, see $OUT/proof_every_edge/sby.log"
    status=1
  fi
fi

exit $status

