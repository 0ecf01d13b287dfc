#!/bin/sh
# ============================================================================
# run.sh : mask comparison against altered copies of a layout
# ============================================================================

set -u
if [ $# -ne 2 ]; then
  echo "usage: tests/masks/run.sh LAYOUT.gds FOLDER" >&2
  exit 2
fi
gds="$1"
folder="$2"
root="$(cd "$(dirname "$0")/../.." && pwd)"
python="${PYTHON_EXE:-python3}"
top=fuzhou_mmse
failures=0
mkdir -p "$folder" || exit 2

# Altered copies
for change in metal active unmapped; do
  "$python" "$root/tests/masks/alter.py" --gds "$gds" --out "$folder/$change.gds" --top "$top" --change "$change" \
    || { echo "masks test: no $change copy" >&2; exit 1; }
done

# Comparison and expected verdict
expect() {
  name="$1"
  code="$2"
  summary="$3"
  "$python" "$root/scripts/mask_compare.py" --before "$gds" --after "$4" --top "$top" --out "$folder/$name.txt"
  result=$?
  last="$(tail -n 1 "$folder/$name.txt" 2>/dev/null)"
  if [ "$result" -eq "$code" ] && [ "$last" = "$summary" ]; then
    echo "masks test: $name as expected"
  else
    echo "masks test: $name gave exit $result and '$last', expected exit $code and '$summary'" >&2
    failures=$((failures + 1))
  fi
}

expect same     0 "masks: PASS, 0 layers changed, none below M1: -" "$gds"
expect metal    0 "masks: PASS, 1 layer changed, none below M1: M2 drawing 20/0" "$folder/metal.gds"
expect active   1 "masks: FAIL, 1 layer changed, 1 below M1: Active drawing 11/0" "$folder/active.gds"
expect unmapped 2 "masks: FAIL, layers not named by the kit: 255/0" "$folder/unmapped.gds"

if [ "$failures" -ne 0 ]; then
  echo "masks test: FAIL, $failures of 4 comparisons not as expected" >&2
  exit 1
fi
echo "masks test: PASS, 4 comparisons as expected"
