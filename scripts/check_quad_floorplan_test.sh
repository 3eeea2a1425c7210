#!/usr/bin/env bash
# Quad floorplan check test
root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:-${QUAD_DEF:-$root/build/flow/quad/final.def}}
work=${2:-$root/build/quad_floorplan}
settings=${SETTINGS_FILE:-$root/flow/quad/settings.tcl}
passed=0
failed=0

say() { echo "check_quad_floorplan_test: $*"; }

for file in "$layout" "$settings"; do
  if [ ! -f "$file" ]; then
    say "FAIL missing file $file"
    exit 1
  fi
done
mkdir -p "$work"

# Run the check on a copy and hold it to what is expected
# A bad copy must end in the failure summary, so that a crash or an unparsed line never counts as
# the failure it was made for, and must show the FAIL line of its own item.
judge() {
  local name=$1 status=$2 actual pattern errors=0
  shift 2
  python3 "$root/scripts/check_quad_floorplan.py" "$work/$name.def" --routed --settings "$settings" \
    > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -ne 1 ]; }; then
    say "$name: exit $actual, expected a $status"
    errors=$((errors + 1))
  fi
  for pattern in "$@"; do
    if ! grep -qE "^check_quad_floorplan: $pattern" "$work/$name.log"; then
      say "$name: no line like '$pattern' in $work/$name.log"
      errors=$((errors + 1))
    fi
  done
  grep -E '^check_quad_floorplan: (FAIL|skip|all |[0-9]+ of)' "$work/$name.log" \
    | sed "s/^check_quad_floorplan: /check_quad_floorplan_test: $name: /"
  if [ $errors -eq 0 ]; then
    passed=$((passed + 1))
    say "$name: as expected"
  else
    failed=$((failed + 1))
  fi
}

say "copying $layout"
cp "$layout" "$work/good.def" || exit 1

# Move u_slot1 one site east, off its grid point
awk '$1 == "-" && $2 == "u_slot1" { for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break } }
  { print }' "$work/good.def" > "$work/slot_moved.def"

# Mirror u_slot2
awk '$1 == "-" && $2 == "u_slot2" { sub(/ N ;$/, " FN ;") } { print }' "$work/good.def" > "$work/slot_mirrored.def"

# Move the pin of residual_valid[2] to the south edge
awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 }
  pins && $1 == "-" { target = ($2 == "residual_valid[2]") }
  target && $1 == "+" && $2 == "LAYER" { depth = -$6 }
  target && $1 == "+" && $2 == "FIXED" { $5 = depth }
  { print }' "$work/good.def" > "$work/residual_south.def"

# Draw an M6 wire across u_slot1 in the first routed net
awk '$1 == "-" && $2 == "u_slot1" { for (i = 1; i <= NF; i++) if ($i == "(") { x = $(i + 1); y = $(i + 2); break } }
  /^NETS / { nets = 1 }
  nets && !done && /\+ ROUTED / {
    sub(/\+ ROUTED /, sprintf("+ ROUTED M6 ( %d %d ) ( %d %d )\n      NEW ", x + 20000, y + 100000, x + 80000, y + 100000))
    done = 1
  }
  { print }' "$work/good.def" > "$work/wire_over_slot.def"

# Draw an M8 strap across u_slot2 in the first supply net
awk '$1 == "-" && $2 == "u_slot2" { for (i = 1; i <= NF; i++) if ($i == "(") { x = $(i + 1); y = $(i + 2); break } }
  /^SPECIALNETS / { special = 1 }
  { print }
  special && !done && /\+ ROUTED / {
    printf "      NEW M8 144 + SHAPE STRIPE ( %d %d ) ( %d %d )\n", x + 20000, y + 100000, x + 80000, y + 100000
    done = 1
  }' "$work/good.def" > "$work/supply_over_slot.def"

# Leave out the first bump pad drawn on a NEW line
awk '/^SPECIALNETS / { special = 1 }
  special && !done && $1 == "NEW" && $2 == "Pad" && $3 == "16000" { done = 1; next }
  { print }' "$work/good.def" > "$work/pad_missing.def"

for name in slot_moved slot_mirrored residual_south wire_over_slot supply_over_slot pad_missing; do
  if cmp -s "$work/good.def" "$work/$name.def"; then
    say "FAIL the copy $name.def did not change"
    exit 1
  fi
done

say "good copy"
judge good pass 'ok   signal wires: ' 'all [0-9]+ items passed \('
judge slot_moved fail 'FAIL u_slot1: ' '       x [0-9.]+ is not the grid point' '[0-9]+ of [0-9]+ items failed'
judge slot_mirrored fail 'FAIL u_slot2: ' '       FN, not N' '[0-9]+ of [0-9]+ items failed'
judge residual_south fail 'FAIL north pins: ' '       residual_valid\[2\] on the south edge' '[0-9]+ of [0-9]+ items failed'
judge wire_over_slot fail 'FAIL signal wires: ' '       net \S+ has M6 at .* over u_slot1' '[0-9]+ of [0-9]+ items failed'
judge supply_over_slot fail 'FAIL supply over slots: ' '       VDD has M8 at .* over u_slot2' '[0-9]+ of [0-9]+ items failed'
judge pad_missing fail 'FAIL bumps: ' '       no VDD pad at' '[0-9]+ of [0-9]+ items failed'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
