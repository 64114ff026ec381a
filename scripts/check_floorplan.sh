#!/bin/sh
# ============================================================================
# check_floorplan.sh
# Floorplan and scan check of one level
# ============================================================================

set -u

if [ $# -lt 1 ] || [ $# -gt 4 ]; then
  echo "usage: [CHECK_BUILD=FOLDER] [CHECK_STAGES=LIST] [CHECK_RING_PLAN=TABLE] $0 LEVEL [PLACED_DEF [FLOORPLAN_DEF [FINAL_DEF]]]" >&2
  exit 2
fi
level=$1
build=${CHECK_BUILD:-build/$level}
place_def=${2:-$build/place.def}
floorplan_def=${3:-$build/floorplan.def}
final_def=${4:-$build/final.def}
config=flow/$level/config.mk

# The top is read once more after routing, for its ring and intake rules.
# The ring rule writes one row a path into CHECK_RING_TABLE.
if [ "$level" = stq_top ]; then
  stages=${CHECK_STAGES:-floorplan place final}
else
  stages=${CHECK_STAGES:-floorplan place}
fi
ring_plan=${CHECK_RING_PLAN:-$build/reports/ring_plan.tsv}
ring_table=${CHECK_RING_TABLE:-build/checks/${level}_ring_paths.tsv}
mkdir -p "$(dirname "$ring_table")"

# library views as the flow used them
if [ ! -f "$build/layout.env" ]; then
  echo "FAIL $build/layout.env is missing: run the flow of $level first" >&2
  exit 1
fi
. "$build/layout.env"
lefs="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"

status=0
for stage in $stages; do
  case $stage in
    floorplan) def=$floorplan_def ;;
    place)     def=$place_def ;;
    final)     def=$final_def ;;
    *)         echo "FAIL $stage: no such stage" >&2; status=1; continue ;;
  esac
  for file in "$def" "$config" $lefs; do
    if [ ! -f "$file" ]; then
      echo "FAIL $stage: $file is missing" >&2
      status=1
      continue 2
    fi
  done
  log=$(mktemp)
  CHECK_LEGALIZED=${CHECK_LEGALIZED:-1} CHECK_LEVEL=$level CHECK_STAGE=$stage CHECK_CONFIG=$config CHECK_DEF=$def CHECK_LEFS="$lefs" \
    CHECK_RING_PLAN=$ring_plan CHECK_RING_TABLE=$ring_table \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl > "$log" 2>&1 || status=1
  grep -E '^(PASS|FAIL|SKIP) ' "$log"
  if ! grep -E "^$level $stage: [0-9]+ failed" "$log"; then
    echo "FAIL $stage: the check stopped early"
    tail -5 "$log"
    status=1
  fi
  rm -f "$log"
done

exit $status
