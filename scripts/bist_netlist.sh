#!/bin/sh
# ============================================================================
# bist_netlist.sh
# Memory BIST simulation of the final netlists
# ============================================================================

# scripts/bist_netlist.sh [random|reset ...]
# Each start named is one run of the same build, by default both.  random
# fills every flop, latch and SRAM word from BIST_SEED (default 1) before
# the resets, and reset starts them all at 0, as the resets leave the flops.
# CHECK_PART_FINAL and CHECK_TOP_FINAL give the final folders, BIST_OUT the
# output folder, BIST_PATCH a patch for the copy of the SRAM models, and
# SIM_CPUS the cores (default 0-2).

cd "$(dirname "$0")/.."

PART_FINAL=${CHECK_PART_FINAL:-build/frm_part/final}
TOP_FINAL=${CHECK_TOP_FINAL:-build/frm_top/final}
OUT=${BIST_OUT:-build/bist_netlist}
SEED=${BIST_SEED:-1}
CPUS=${SIM_CPUS:-0-2}
STARTS=${*:-random reset}

fail() {
  echo "BIST FAIL: $*"
  exit 1
}

for START in $STARTS; do
  case $START in
    random|reset) ;;
    *) fail "start '$START' is neither random nor reset" ;;
  esac
done

# ============================================================================
# Inputs
# ============================================================================

LIBERTY=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS="RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v"

for FILE in $PART_FINAL/frm_part.v $TOP_FINAL/frm_top.v $LIBERTY rtl/frm_pkg.sv \
            tests/bist/frm_bist_tb.sv tests/bist/sg13g2_slgcp_1.v $BIST_PATCH; do
  test -f $FILE || fail "no file $FILE"
done
for MODEL in $SRAM_MODELS; do
  test -f $SRAM/$MODEL || fail "no SRAM model $SRAM/$MODEL"
done
for TOOL in yosys verilator timeout; do
  command -v $TOOL > /dev/null || fail "$TOOL is not installed"
done

rm -rf $OUT
mkdir -p $OUT

# The patched copy stands in for the kit's models
if [ -n "$BIST_PATCH" ]; then
  mkdir -p $OUT/sram
  for MODEL in $SRAM_MODELS; do
    cp $SRAM/$MODEL $OUT/sram/
  done
  patch -s -p1 -d $OUT/sram < $BIST_PATCH > $OUT/patch.log 2>&1 || fail "patch $BIST_PATCH, see $OUT/patch.log"
  SRAM=$OUT/sram
  echo "BIST models patched with $BIST_PATCH"
fi

# ============================================================================
# Cell models from Liberty
# ============================================================================

# The clock gate has no function in Liberty, so its model comes from
# tests/bist
yosys -q -l $OUT/cells.log -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $OUT/cells.v" \
  > /dev/null 2>&1 || fail "cell models from $LIBERTY, see $OUT/cells.log"

# ============================================================================
# Build
# ============================================================================

# FUNCTIONAL selects the SRAM models without timing checks, which Verilator
# cannot run
START_TIME=$(date +%s)
if ! timeout 3600 taskset -c $CPUS verilator --binary --timing -j 3 \
    --top-module frm_bist_tb -DFUNCTIONAL --x-initial unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Mdir $OUT/obj -o frm_bist_tb \
    rtl/frm_pkg.sv tests/bist/frm_bist_tb.sv \
    $OUT/cells.v tests/bist/sg13g2_slgcp_1.v \
    $(for MODEL in $SRAM_MODELS; do echo $SRAM/$MODEL; done) \
    $TOP_FINAL/frm_top.v $PART_FINAL/frm_part.v \
    > $OUT/build.log 2>&1
then
  grep -E '%Error' $OUT/build.log | head -20
  fail "Verilator build, see $OUT/build.log"
fi
echo "BIST built in $(( $(date +%s) - START_TIME )) s from $TOP_FINAL/frm_top.v and $PART_FINAL/frm_part.v"

# ============================================================================
# Runs
# ============================================================================

FAILED=""
RUN_CPU=$(echo $CPUS | cut -d- -f1 | cut -d, -f1)
for START in $STARTS; do
  case $START in
    random) OPTIONS="+verilator+seed+$SEED +verilator+rand+reset+2" ;;
    reset)  OPTIONS="+verilator+rand+reset+0" ;;
  esac
  LOG=$OUT/$START.log
  START_TIME=$(date +%s%N)
  STATUS=0
  timeout 1800 taskset -c $RUN_CPU $OUT/obj/frm_bist_tb +start=$START $OPTIONS > $LOG 2>&1 || STATUS=$?
  echo "BIST run $START ($OPTIONS), $(( ($(date +%s%N) - START_TIME) / 1000000 )) ms"
  grep -E '^(BIST|SRAM fault)' $LOG
  if [ $STATUS -eq 124 ]; then
    echo "BIST FAIL: run $START timed out after 1800 s, see $LOG"
    FAILED="$FAILED $START"
  elif [ $STATUS -ne 0 ] || [ "$(grep '^BIST' $LOG | tail -1)" != "BIST PASS" ]; then
    if ! grep -q '^BIST FAIL' $LOG; then
      tail -5 $LOG
      echo "BIST FAIL: run $START ended with status $STATUS, see $LOG"
    fi
    FAILED="$FAILED $START"
  fi
done

if [ -n "$FAILED" ]; then
  fail "failed runs:$FAILED, see $OUT"
fi
echo "BIST PASS: $STARTS"
