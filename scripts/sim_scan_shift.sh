#!/bin/sh
# ============================================================================
# sim_scan_shift.sh
# Scan chain length, balance and shift of a level
# ============================================================================

set -u
CHECK_NAME=sim_scan_shift
. scripts/sim_common.sh

if [ $# -lt 1 ] || [ $# -gt 4 ]; then
  echo "usage: [SCAN_MAP=FILE] $0 stq_bank [BANK_NETLIST [NAME]]" >&2
  echo "       [SCAN_MAP=FILE] $0 stq_top [TOP_NETLIST [BANK_NETLIST [NAME]]]" >&2
  exit 2
fi
level=$1
bank_netlist=build/stq_bank/results/6_final.v
case $level in
  stq_bank)
    bank_netlist=${2:-$bank_netlist}
    name=${3:-final}
    chains=0:7
    own=0:7
    end_latch=0:7
    define=""
    ;;
  stq_top)
    top_netlist=${2:-build/stq_top/results/6_final.v}
    bank_netlist=${3:-$bank_netlist}
    name=${4:-final}
    chains=0:51
    own=32:51
    end_latch=0:31
    define="$SIM_DEFINE STQ_SCAN_TOP"
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
CHECK_NAME="sim_scan_shift $level $name"

need_simulator
work=build/checks/scan/$level/$name
mkdir -p "$work"
list=$work/files.f

# ----------------------------------------------------------------------------
# Netlists and chain map
# ----------------------------------------------------------------------------

# The trace reads the netlists as written, the simulation their copies.
netlist_copy "$bank_netlist" "$work/stq_bank.v"
netlists="$bank_netlist"
copies="$work/stq_bank.v"
sources=$bank_netlist
if [ $level = stq_top ]; then
  netlist_copy "$top_netlist" "$work/stq_top.v"
  netlists="$top_netlist $netlists"
  copies="$work/stq_top.v $copies"
  sources="$top_netlist with $bank_netlist"
fi

# The layout's map, where one is written, must list the traced order.
map=${SCAN_MAP:-}
for candidate in build/$level/scan/chains.tsv build/$level/reports/scan_chains.tsv; do
  if [ -z "$map" ] && [ -f "$candidate" ]; then
    map=$candidate
  fi
done
map_option=""
if [ -n "$map" ]; then
  need_file "$map"
  map_option="--map $map"
fi

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

plusargs=$work/chains.plusargs
python3 scripts/scan_chains.py --level $level --chains $chains --own $own --end-latch $end_latch \
  --models "$KIT_MODELS/*.v" "rtl/models/*.sv" $map_option --plusargs "$plusargs" \
  $netlists > "$work/trace.log" 2>&1
trace_status=$?
grep -E '^(chain|own|map)' "$work/trace.log" | sed 's/^/  /' | head -70
trace_summary=$(grep -m1 '^own chains' "$work/trace.log")
[ -f "$plusargs" ] || fail "the trace stopped: $(tail -1 "$work/trace.log")"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

{ cell_models; echo $MACRO_MODELS; echo $copies | tr ' ' '\n'; echo tb/stq_scan_shift_tb.sv; cat "$plusargs"; } > "$list"
log=$work/sim.log
if [ -s "$plusargs" ]; then
  run_simulation "$list" stq_scan_shift_tb "$log" $define
  grep -E '^chain .*(expected|no latency)' "$log" | sed 's/^/  /' | head -20
  shift_summary=$(grep -m1 '^chains ' "$log")
  shift_passed=0
  if [ $SIM_STATUS -eq 0 ] && grep -qx 'SCAN PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    shift_passed=1
  fi
else
  shift_summary="no chain traced, nothing shifted"
  shift_passed=0
  SIM_SECONDS=0
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

grep '^FAIL' "$work/trace.log" | sed 's/^/  /' | head -25
figures="${trace_summary:-trace incomplete}; shift: ${shift_summary:-no result line} ($SIM_SECONDS s, $sources${map:+, map $map})"
if [ $trace_status -eq 0 ] && [ $shift_passed -eq 1 ]; then
  echo "PASS $CHECK_NAME: $figures"
  exit 0
fi
first=$( { grep -m1 '^FAIL' "$work/trace.log" | sed 's/^FAIL //'; grep -m1 -E '^chain .*(expected|no latency)' "$log" 2>/dev/null; } | head -1)
echo "FAIL $CHECK_NAME: ${first:-shift failed}; $figures"
exit 1
