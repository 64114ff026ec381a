#!/bin/sh
# ============================================================================
# sim_bist_fault.sh
# BIST_STATUS around rst_n with a stuck SRAM bit
# ============================================================================

set -u
CHECK_NAME=sim_bist_fault
. scripts/sim_common.sh

need_simulator
work=build/checks/bist_fault
mkdir -p "$work"
list=$work/files.f

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The testbench of design.json under a top that forces one read data bit of
# bank 1, SRAM 2 to 0, so every run fails that macro alone (fail bits 0x40).
{
  cell_models
  echo $MACRO_MODELS
  rtl_sources
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
    || fail "design.json has no bench file list"
  echo tb/stq_bist_fault_tb.sv
} > "$list"
need_file $(cat "$list")

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

log=$work/sim.log
run_simulation "$list" stq_bist_fault_tb "$log" +test=bist_capture +bist_fail=40

if [ $SIM_STATUS -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
  echo "PASS $CHECK_NAME: every capture with done holds the planted fail bit ($SIM_SECONDS s)"
  exit 0
fi
grep -m3 'BENCH FAIL' "$log"
echo "FAIL $CHECK_NAME: exit $SIM_STATUS, $SIM_SECONDS s, log $log"
exit 1
