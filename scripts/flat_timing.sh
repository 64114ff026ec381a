#!/bin/sh
# ============================================================================
# flat_timing.sh
# Flat timing and skew of stq_top across the hierarchy
# ============================================================================

set -u

usage() {
  echo "usage: $0 [OUT_FOLDER]" >&2
  echo "  FLAT_TOP_NETLIST, FLAT_BANK_NETLIST, FLAT_TOP_SPEF and FLAT_BANK_SPEF" >&2
  echo "  name other inputs, the final ones of both levels by default, and" >&2
  echo "  FLAT_MODES some of the modes, all four by default" >&2
  exit 2
}
[ $# -le 1 ] || usage

out=${1:-build/stq_top/flat_timing}
modes=${FLAT_MODES:-func shift capture mbist}
corners="slow fast"
skew_limit_ps=100

export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/stq_top/results/6_final.v}
export FLAT_BANK_NETLIST=${FLAT_BANK_NETLIST:-build/stq_bank/results/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/stq_top/results/6_final.spef}
export FLAT_BANK_SPEF=${FLAT_BANK_SPEF:-build/stq_bank/results/6_final.spef}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

status=0
for file in "$FLAT_TOP_NETLIST" "$FLAT_BANK_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_BANK_SPEF" \
            build/stq_top/layout.env build/stq_bank/layout.env; do
  if [ ! -s "$file" ]; then
    echo "FAIL input $file is missing or empty"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# Cell libraries of both levels, each corner's own, and the SRAM views.
libraries() {
  { ( . build/stq_top/layout.env; eval echo \$$1 ); ( . build/stq_bank/layout.env; eval echo \$$1 ); } \
    | tr ' ' '\n' | grep -v -e '^$' -e 'stq_bank_' | sort -u | tr '\n' ' '
}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# One session for each mode and corner, a corner's four modes at a time
# ----------------------------------------------------------------------------

for corner in $corners; do
  if [ $corner = slow ]; then libs=$(libraries SLOW_LIB_FILES); else libs=$(libraries FAST_LIB_FILES); fi
  for mode in $modes; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_LIBS="$libs" \
      sta -no_init -no_splash -exit scripts/flat_timing.tcl \
      > "$out/${mode}_$corner.log" 2>&1 &
  done
  wait
done

# ----------------------------------------------------------------------------
# Results against the limits
# ----------------------------------------------------------------------------

figure() {
  awk -v name="$2" '$1 == name { print $2 }' "$1"
}

printf '%-8s %-5s %10s %10s %10s %10s %9s\n' mode corner setup_wns setup_tns hold_wns hold_tns skew
for mode in $modes; do
  for corner in $corners; do
    result=$out/${mode}_$corner.txt
    if [ ! -f "$result" ] || ! grep -q '^complete$' "$result"; then
      echo "FAIL $mode $corner: no result, see $out/${mode}_$corner.log"
      tail -3 "$out/${mode}_$corner.log"
      status=1
      continue
    fi
    setup=$(figure "$result" setup_wns_ps)
    hold=$(figure "$result" hold_wns_ps)
    skew=$(figure "$result" clk_skew_ps)
    printf '%-8s %-5s %10s %10s %10s %10s %9s\n' $mode $corner $setup \
      "$(figure "$result" setup_tns_ps)" $hold "$(figure "$result" hold_tns_ps)" $skew
    if awk -v value="$setup" 'BEGIN { exit !(value < 0) }'; then
      echo "FAIL $mode $corner: setup $setup ps"
      status=1
    fi
    if awk -v value="$hold" 'BEGIN { exit !(value < 0) }'; then
      echo "FAIL $mode $corner: hold $hold ps"
      status=1
    fi
    if awk -v value="$skew" -v limit=$skew_limit_ps 'BEGIN { exit !(value > limit) }'; then
      echo "FAIL $mode $corner: clk skew $skew ps over $skew_limit_ps ps"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS flat timing: setup and hold met in every mode at both corners, clk skew within $skew_limit_ps ps"
else
  echo "FAIL flat timing"
fi
exit $status
