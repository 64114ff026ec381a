#!/bin/sh
# ============================================================================
# setup_trace.sh
# Worst setup paths of a level's final layout
# ============================================================================

set -u

if [ $# -lt 3 ] || [ $# -gt 5 ]; then
  echo "usage: $0 BUILD stq_top|stq_bank OUT_FOLDER [SPEF] [ENDPOINT_LIST]" >&2
  exit 2
fi
build=$1
level=$2
out=$3
spef=${4:-$build/$level/results/6_final.spef}
ends=${5:-}

for file in "$build/$level/layout.env" "$build/$level/results/6_final.def" "$spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL setup_trace $level: $file missing"
    exit 1
  fi
done

# LEFs and slow libraries of the level, the bank's views among them at the top.
lefs=$( . "$build/$level/layout.env"; echo $TECH_LEF $SC_LEF $ADDITIONAL_LEFS )
libs=$( . "$build/$level/layout.env"; echo $SLOW_LIB_FILES )

mkdir -p "$out"
TRACE_LEVEL=$level TRACE_DEF=$build/$level/results/6_final.def TRACE_SPEF=$spef \
  TRACE_LEFS="$lefs" TRACE_LIBS="$libs" TRACE_OUT=$out TRACE_ENDS=$ends \
  openroad -no_init -no_splash -threads 1 -exit scripts/setup_trace.tcl > "$out/setup_trace.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^setup_trace: .* done' "$out/setup_trace.log"; then
  echo "FAIL setup_trace $level: see $out/setup_trace.log"
  exit 1
fi
cat "$out/summary.txt"
