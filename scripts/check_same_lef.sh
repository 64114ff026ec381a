#!/bin/sh
# ============================================================================
# check_same_lef.sh
# Hand-off LEF of a changed level against its base
# ============================================================================

set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 LEVEL LEF BASE_LEF" >&2
  exit 2
fi
level=$1
lef=$2
base=$3
name="check_same_lef $level"
out=build/checks/handoff/$level

fail() {
  echo "FAIL $name: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for file in "$lef" "$base"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
macro=$(sed -n 's/^MACRO \([A-Za-z0-9_]*\) *$/\1/p' "$base")
[ "$(echo "$macro" | wc -w)" -eq 1 ] || fail "$base holds not one macro but '$macro'"
found=$(sed -n 's/^MACRO \([A-Za-z0-9_]*\) *$/\1/p' "$lef")
[ "$found" = "$macro" ] || fail "$lef holds macro '$found', not $macro"
grep -q "^END $macro *$" "$base" || fail "$base ends before END $macro"

mkdir -p "$out"
rm -f "$out/lef.diff" "$out/lef.tagged" "$out/base_lef.tagged"

# ----------------------------------------------------------------------------
# Byte for byte
# ----------------------------------------------------------------------------

# Each line is tagged with the pin or section that holds it, so that a
# difference is reported by pin.
tag() {
  awk '/^MACRO /             { section = "MACRO" }
       /^  SIZE /             { section = "SIZE" }
       /^  PIN /              { section = "PIN " $2 }
       /^  OBS/               { section = "OBS" }
       /^END / && !/^END UNITS/ { section = "END" }
       { print (section == "" ? "HEADER" : section) "\t" $0 }' "$1"
}

pins=$(grep -c '^  PIN ' "$base")
obstructions=$(awk '/^  OBS/ { inside = 1 } inside && /RECT/ { count++ } /^  END *$/ { inside = 0 }
                    END { print count + 0 }' "$base")
size=$(sed -n 's/^  SIZE \(.*\) ;$/\1/p' "$base")

if cmp -s "$lef" "$base"; then
  echo "PASS $name: $lef equals $base byte for byte, $(stat -c %s "$base") bytes, size $size, $pins pins with the supplies, $obstructions obstruction shapes"
  exit 0
fi

tag "$base" > "$out/base_lef.tagged"
tag "$lef" > "$out/lef.tagged"
diff "$out/base_lef.tagged" "$out/lef.tagged" > "$out/lef.diff"
lines=$(grep -c '^[<>]' "$out/lef.diff")
sections=$(grep '^[<>]' "$out/lef.diff" | cut -f1 | cut -c3- | sort -u)
echo "$sections" | head -20 | sed 's/^/  differs in /'
fail "$lef differs from $base in $lines lines of $(echo "$sections" | wc -l) sections, diff in $out/lef.diff"
