#!/bin/sh
# ============================================================================
# eco_paths.sh
# Setup and hold of the ECO's paths in every mode
# ============================================================================

set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 LEVEL_BUILD THROUGH_PIN ENDPOINT_PIN OUT_FILE" >&2
  exit 2
fi
build=$1
through=$2
endpoint=$3
out=$4

for file in "$build/layout.env" "$build/results/6_final.def" "$build/results/6_final.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL eco_paths: $file missing"
    exit 1
  fi
done

lefs=$( . "$build/layout.env"; echo $TECH_LEF $SC_LEF $ADDITIONAL_LEFS )
mkdir -p "$(dirname "$out")"
: > "$out"
for corner in slow fast; do
  if [ $corner = slow ]; then
    libs=$( . "$build/layout.env"; echo $SLOW_LIB_FILES )
  else
    libs=$( . "$build/layout.env"; echo $FAST_LIB_FILES )
  fi
  PATHS_CORNER=$corner PATHS_LEFS="$lefs" PATHS_LIBS="$libs" PATHS_DEF=$build/results/6_final.def \
  PATHS_SPEF=$build/results/6_final.spef PATHS_THROUGH=$through PATHS_ENDPOINT=$endpoint \
  PATHS_MODES="func shift capture mbist" PATHS_OUT=$out.$corner \
    openroad -no_init -no_splash -threads 1 -exit scripts/eco_paths.tcl > "$out.$corner.log" 2>&1
  if ! grep -q "^eco_paths: $corner done" "$out.$corner.log"; then
    echo "FAIL eco_paths: the $corner session stopped, see $out.$corner.log"
    exit 1
  fi
  cat "$out.$corner" >> "$out"
done
cat "$out"
