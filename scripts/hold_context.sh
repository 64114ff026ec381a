#!/bin/sh
# ============================================================================
# hold_context.sh
# Top's port and boundary hold, flat or with the bank views
# ============================================================================

set -u

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 flat|views MODE slow|fast [OUT_FOLDER]" >&2
  exit 2
fi
context=$1
mode=$2
corner=$3
out=${4:-build/stq_top/hold_context/$corner}

# Cell libraries of both levels at the corner, and with views the bank's
# own view of that corner.
corner_variable=$(echo $corner | tr a-z A-Z)_LIB_FILES
libs=$( { ( . build/stq_top/layout.env; eval echo \$$corner_variable ); \
          ( . build/stq_bank/layout.env; eval echo \$$corner_variable ); } \
        | tr ' ' '\n' | grep -v -e '^$' -e 'stq_bank_' | sort -u | tr '\n' ' ')
if [ $context = views ]; then
  libs="$libs build/stq_bank/abstract/stq_bank_$corner.lib"
fi

mkdir -p "$out"
HOLD_CONTEXT=$context HOLD_MODE=$mode HOLD_OUT=$out HOLD_LIBS="$libs" \
  sta -no_init -no_splash -exit scripts/hold_context.tcl > "$out/${context}_${mode}_$corner.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^clk_mean_ps' "$out/${context}_${mode}_clock.txt" 2>/dev/null; then
  echo "FAIL $context $mode $corner: see $out/${context}_${mode}_$corner.log"
  exit 1
fi
cat "$out/${context}_${mode}_clock.txt"
