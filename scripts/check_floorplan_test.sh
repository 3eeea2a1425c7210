#!/usr/bin/env bash
# Floorplan check test
root=$(cd "$(dirname "$0")/.." && pwd)
# The wide layout can be release 1.3's or one of the wide description, which make place
# FLOW_DIR=build/flow/wide FLOORPLAN=wide builds.
wide_def=${1:-${WIDE_DEF:-$root/build/flow/wide/place.def}}
tall_def=${2:-${TALL_DEF:-$root/build/flow/lanes8/place.def}}
work=${3:-$root/build/floorplan_test}
settings=${SETTINGS_FILE:-$root/flow/settings.tcl}
mkdir -p "$work"
passed=0
failed=0

say() { echo "check_floorplan_test: $*"; }

for file in "$wide_def" "$tall_def" "$settings"; do
  if [ ! -f "$file" ]; then
    say "FAIL missing file $file"
    exit 1
  fi
done

# Run the check with the tall settings and hold it to what is expected
# Each pattern must match a line of the log. A wide layout is recognized by its die line.
judge() {
  local name=$1 status=$2 layout=$3 actual pattern
  shift 3
  local errors=0
  python3 "$root/scripts/check_floorplan.py" "$layout" --settings "$settings" > "$work/$name.log" 2>&1
  actual=$?
  if ! grep -q '^check_floorplan: floorplan .*, tall outline$' "$work/$name.log"; then
    say "$name: the settings do not name a tall outline"
    errors=$((errors + 1))
  fi
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -ne 1 ]; }; then
    say "$name: exit $actual, expected a $status"
    errors=$((errors + 1))
  fi
  for pattern in "$@"; do
    if ! grep -qE "^check_floorplan: $pattern" "$work/$name.log"; then
      say "$name: no line like '$pattern' in $work/$name.log"
      errors=$((errors + 1))
    fi
  done
  grep -E '^check_floorplan: (FAIL|die|utilization|all checks|[0-9]+ checks)' "$work/$name.log" \
    | sed "s/^check_floorplan: /check_floorplan_test: $name: /"
  if [ $errors -eq 0 ]; then
    passed=$((passed + 1))
    say "$name: as expected"
  else
    failed=$((failed + 1))
  fi
}

say "wide layout $wide_def"
judge wide fail "$wide_def" \
  'die [0-9.]+ x [0-9.]+ um, aspect 0\.6' \
  'FAIL die aspect [0-9.]+ \(height over width\) is more than 0\.5% off 1\.6' \
  'FAIL [0-9]+ of [0-9]+ south ports are off the south edge' \
  'FAIL [0-9]+ of [0-9]+ north ports are off the north edge' \
  'FAIL [0-9]+ of [0-9]+ west ports are off the west edge'

say "tall layout $tall_def"
judge tall pass "$tall_def" \
  'die [0-9.]+ x [0-9.]+ um, aspect 1\.6' \
  'all checks passed'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
