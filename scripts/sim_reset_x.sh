#!/bin/sh
# ============================================================================
# sim_reset_x.sh
# Four-state reset check of stq_top on RTL or netlists
# ============================================================================

set -u
CHECK_NAME=sim_reset_x
. scripts/sim_common.sh

if [ $# -eq 1 ] && [ "$1" = rtl ]; then
  name=rtl
elif [ $# -eq 2 ] || [ $# -eq 3 ]; then
  name=${3:-netlist}
else
  echo "usage: $0 rtl | $0 TOP_NETLIST BANK_NETLIST [NAME]" >&2
  exit 2
fi

CHECK_NAME="sim_reset_x $name"
need_simulator
work=build/checks/reset_x/$name
mkdir -p "$work"
list=$work/files.f

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# RTL runs the kit's clock gate model too, since stq_clock_gate instantiates
# the cell.
if [ $name = rtl ]; then
  { cell_models; echo $MACRO_MODELS; rtl_sources; } > "$list"
  sources="RTL"
else
  netlist_copy "$1" "$work/stq_top.v"
  netlist_copy "$2" "$work/stq_bank.v"
  { cell_models; echo $MACRO_MODELS; echo "$work/stq_bank.v"; echo "$work/stq_top.v"; } > "$list"
  sources="$1 with $2"
fi
echo tb/stq_netlist_reset_tb.sv >> "$list"
need_file tb/stq_netlist_reset_tb.sv $(cat "$list")

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

log=$work/sim.log
run_simulation "$list" stq_netlist_reset_tb "$log"

figures=$(grep -m1 '^samples ' "$log")
if [ $SIM_STATUS -eq 0 ] && grep -qx 'RESET_X PASS' "$log" && ! grep -q 'FAIL' "$log"; then
  echo "PASS $CHECK_NAME: $figures ($SIM_SECONDS s, $sources)"
  exit 0
fi
grep -E '^(UNKNOWN|traffic)' "$log" | head -10
echo "FAIL $CHECK_NAME: ${figures:-no result line} (exit $SIM_STATUS, $SIM_SECONDS s, log $log)"
tail -3 "$log"
exit 1
