#!/bin/sh
# ============================================================================
# check_handoff.sh
# Pins of a level's hand-off views against RTL and layout
# ============================================================================

set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 LEVEL [LEF]" >&2
  echo "  checks build/handoff/LEVEL, or that folder with LEF in place of its own" >&2
  exit 2
fi
level=$1
handoff=build/handoff/$level
lef=${2:-$handoff/$level.lef}
name="check_handoff $level"
out=build/checks/handoff/$level
corners="slow typical fast"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

[ -f "build/$level/layout.env" ] || fail "build/$level/layout.env is missing: run the flow of $level first"
[ -f "build/$level/rtl.list" ] || fail "build/$level/rtl.list is missing"
. "build/$level/layout.env"

libs=""
for corner in $corners; do
  libs="$libs $handoff/${level}_$corner.lib"
done
for file in "$lef" $libs "$handoff/$level.def"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# The kit's technology and cell views of every flavour, the register files,
# and the hand-off LEF of each block that the level places.
kit_lefs="$TECH_LEF"
for flavour in L R SL; do
  kit_lefs="$kit_lefs $(echo "$SC_LEF" | sed -E "s/_(R|L|SL)_1x_/_${flavour}_1x_/")"
done
for file in "$PLATFORM_DIR"/lef/fakeregfile_*.lef; do
  kit_lefs="$kit_lefs $file"
done
if [ "$level" = stq_top ]; then
  kit_lefs="$kit_lefs build/handoff/stq_bank/stq_bank.lef"
fi
for file in $kit_lefs; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------

# The RTL is elaborated with the cells that it instantiates as black boxes,
# and only the level's port list is kept.
cell_libs=""
for file in "$PLATFORM_DIR"/lib/NLDM/fakeregfile_*.lib $SLOW_LIB_FILES; do
  case "$file" in
    *_SEQ_*.lib | */fakeregfile_*.lib) cell_libs="$cell_libs $file" ;;
  esac
done
yosys -q -p "read_liberty -lib $cell_libs; read_slang $(cat build/$level/rtl.list) --top $level; \
  hierarchy -top $level; blackbox $level; write_json $out/rtl_ports.json" \
  > "$out/rtl.log" 2>&1 || { tail -5 "$out/rtl.log"; fail "the RTL of $level does not elaborate"; }

# ----------------------------------------------------------------------------
# Views in a fresh session
# ----------------------------------------------------------------------------

CHECK_LEVEL=$level CHECK_RTL_PORTS=$out/rtl_ports.json CHECK_KIT_LEFS="$kit_lefs" \
CHECK_LEF=$lef CHECK_LIBS="$libs" CHECK_DEF=$handoff/$level.def CHECK_OUT=$out \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_handoff.tcl > "$out/check.log" 2>&1
status=$?
grep '^mismatch ' "$out/check.log" | sed 's/^mismatch /  /'
result=$(grep '^RESULT ' "$out/check.log")
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$out/check.log"
  fail "the session stopped before its result"
fi

problems=$(echo "$result" | sed -n 's/.*problems=\([0-9]*\).*/\1/p')
[ -n "$problems" ] || fail "unparsed result: $result"
figures=$(echo "$result" | sed 's/^RESULT problems=[0-9]* //')
if [ "$problems" -ne 0 ]; then
  fail "$problems mismatches, $figures, LEF $lef"
fi
echo "PASS $name: LEF, Liberty and DEF pins equal the RTL ports, $figures, LEF $lef"
exit 0
