#!/bin/sh
# ============================================================================
# check_vt_hold.sh
# SLVT share and hold-buffer area of a placed or routed level
# ============================================================================

set -u

SLVT_MAX_PCT=35
HOLD_BELOW_PCT=10

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: [CHECK_LOGS=FOLDER] $0 LEVEL [DEF]" >&2
  exit 2
fi
level=$1
build=build/$level
def=${2:-}
# latest stage whose DEF is there
if [ -z "$def" ]; then
  for def in $build/results/6_final.def $build/cts.def $build/place.def; do
    [ -f "$def" ] && break
  done
fi
logs=${CHECK_LOGS:-$build/logs}
name="check_vt_hold $level"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[ -f "$def" ] || fail "$def is missing"
[ -f "$build/layout.env" ] || fail "$build/layout.env is missing: run the flow of $level first"
. "$build/layout.env"

# Every flavour's view is read, so that a DEF with a flavour the flow did not
# use still loads.
lefs="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"
for flavour in R L SL; do
  view=$(echo "$SC_LEF" | sed -E "s/_(R|L|SL)_1x_/_${flavour}_1x_/")
  case " $lefs " in
    *" $view "*) ;;
    *) lefs="$lefs $view" ;;
  esac
done
for file in $lefs; do
  [ -f "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Hold repair in the logs
# ----------------------------------------------------------------------------

# The repair reports each round as "Inserted N hold buffers" and names the
# buffers hold<N>, which is what the DEF is searched for.
[ -d "$logs" ] || fail "$logs is missing"
repairs=$(grep -H 'RSZ-0032\] Inserted [0-9]* hold buffers' "$logs"/*.log 2>/dev/null \
  | sed -n 's|^.*/\([^/]*\)\.log:.*Inserted \([0-9]*\) hold buffers.*|\1 \2|p')
inserted=$(echo "$repairs" | awk '{ total += $2 } END { print total + 0 }')
repairs=$(echo "$repairs" | awk 'NF { printf "%s%s %s", separator, $1, $2; separator = ", " }')

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

out=$(mktemp)
CHECK_DEF=$def CHECK_LEFS="$lefs" \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_vt_hold.tcl > "$out" 2>&1
status=$?
result=$(grep '^RESULT ' "$out")
grep -E '^(cells|cell_area|slvt|hold) ' "$out" | sed 's/^/  /'
if [ $status -ne 0 ] || [ -z "$result" ]; then
  tail -5 "$out"
  rm -f "$out"
  fail "the count stopped on $def"
fi
rm -f "$out"

slvt_pct=$(echo "$result" | sed -n 's/.*slvt_pct=\([0-9.]*\).*/\1/p')
hold_pct=$(echo "$result" | sed -n 's/.*hold_pct=\([0-9.]*\).*/\1/p')
hold_count=$(echo "$result" | sed -n 's/.*hold_count=\([0-9]*\).*/\1/p')
[ -n "$slvt_pct" ] && [ -n "$hold_pct" ] && [ -n "$hold_count" ] || fail "unparsed result: $result"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

problems=""
if awk "BEGIN { exit !($slvt_pct > $SLVT_MAX_PCT) }"; then
  problems="$problems; SLVT above $SLVT_MAX_PCT%"
fi
if awk "BEGIN { exit !($hold_pct >= $HOLD_BELOW_PCT) }"; then
  problems="$problems; hold buffers not under $HOLD_BELOW_PCT%"
fi
if [ "$inserted" -gt 0 ] && [ "$hold_count" -eq 0 ]; then
  problems="$problems; the logs report $inserted hold buffers and the DEF has no hold<N> instance"
fi

figures="SLVT $slvt_pct% of cells (limit $SLVT_MAX_PCT%), hold buffers $hold_count at $hold_pct% of cell area (limit under $HOLD_BELOW_PCT%), $def; hold repairs in the logs: ${repairs:-none}"
if [ -z "$problems" ]; then
  echo "PASS $name: $figures"
  exit 0
fi
echo "FAIL $name: $figures${problems}"
exit 1
