#!/bin/sh
# ============================================================================
# check_chain_ends.sh
# Last flop of each chain against the stitch
# ============================================================================

set -u
CHECK_NAME=chain_ends
. scripts/sim_common.sh

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 LEVEL [ENDS_FILE]" >&2
  exit 2
fi
level=$1
ends=${2:-build/$level/reports/scan_chain_ends.tsv}
bank_netlist=build/stq_bank/results/6_final.v
case $level in
  stq_bank)
    netlists=$bank_netlist
    chains=0:7
    own=0:7
    ;;
  stq_top)
    netlists="build/stq_top/results/6_final.v $bank_netlist"
    chains=0:51
    own=32:51
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
CHECK_NAME="chain_ends $level"
need_file $netlists "$ends"

# The trace of the final netlists, judged on the named ends alone.
work=build/checks/chain_ends/$level
mkdir -p "$work"
python3 scripts/scan_chains.py --level $level --chains $chains --own $own \
  --models "$KIT_MODELS/*.v" "rtl/models/*.sv" --ends "$ends" --plusargs "$work/chains.plusargs" \
  $netlists > "$work/trace.log" 2>&1
trace_status=$?
grep -E '^(end|ends) ' "$work/trace.log" | sed 's/^/  /'

named=$(grep -c '^end .*: ends on ' "$work/trace.log")
wrong=$(grep -c '^end .*: ends on the wrong flop' "$work/trace.log")
first=$(grep -m1 '^FAIL' "$work/trace.log" | sed 's/^FAIL //')
if [ $trace_status -eq 0 ] && [ "$wrong" -eq 0 ] && [ "$named" -gt 0 ]; then
  echo "PASS $CHECK_NAME: $named chains end on their named flops ($ends)"
  exit 0
fi
echo "FAIL $CHECK_NAME: ${first:-the trace stopped}; $wrong of $named chains end elsewhere ($ends)"
exit 1
