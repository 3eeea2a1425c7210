#!/usr/bin/env bash
# Row four-state check test
root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-$root/build/flow/quad/final.def}
block=${2:-$root/build/quad_four_state/block_final.v}
work=${3:-$root/build/quad_four_state/test}
simulator=${SIMULATE:-$root/tools/simulate.sh}
slot_lef=${SLOT_LEF:-$root/views/regnitz_rrg_2_1.lef}
threads=${THREADS:-3}
passed=0
failed=0

say() { echo "quad_four_state_test: $*"; }

rm -rf "$work"
mkdir -p "$work"

# Run the check on the netlists alone and hold it to the expected exit and lines
judge() {
  local name=$1 status=$2 netlist=$3 pattern actual errors=0
  shift 3
  python3 "$root/scripts/quad_four_state.py" "$netlist" "$block" --no-rtl --slot-lef "$slot_lef" \
    --simulator "$simulator" --work "$work/$name" --threads "$threads" > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -ne 1 ]; }; then
    say "$name: exit $actual, expected a $status"
    errors=$((errors + 1))
  fi
  for pattern in "$@"; do
    if ! grep -qE "^quad_four_state: $pattern" "$work/$name.log"; then
      say "$name: no line like '$pattern' in $work/$name.log"
      errors=$((errors + 1))
    fi
  done
  grep -E '^quad_four_state: (FAIL|all [0-9]+ runs|  unknown among)' "$work/$name.log" | head -n 4 \
    | sed "s/^quad_four_state: /quad_four_state_test: $name: /"
  if [ $errors -eq 0 ]; then
    passed=$((passed + 1))
    say "$name: as expected"
  else
    failed=$((failed + 1))
  fi
}

# Copy the good netlist with the reset of slice 2's output valid flop tied off
# The flop then starts unknown and holds while the slot stalls. The slice's ready and skid
# flops are left alone, because their next state is known while this flop is held clear, so a
# lost reset there clears within one edge and no four-state run can see it.
lose_reset() {
  python3 - "$good" "$work/lost_reset.v" <<'EOF'
import re
import sys

good, output = sys.argv[1:]
with open(good) as handle:
    text = handle.read()

# Find the flop by its register's name, whatever cell the layout chose
starts = list(re.finditer(r"^\s*(\S+)\s+\\?(g_port\[2\]\.u_symbol_slice\.slot_valid\S*)\s*\(", text, re.M))
if len(starts) != 1:
    sys.exit(f"{len(starts)} instances of slice 2's slot_valid flop in {good}, not 1")
start = starts[0]
end = text.index(";", start.end())
body, count = re.subn(r"\.RESETN\s*\(\s*[^()]*?\s*\)", ".RESETN(1'b1)", text[start.end():end])
if count != 1:
    sys.exit(f"{start.group(2)} has {count} connections on pin RESETN")
with open(output, "w") as handle:
    handle.write(text[:start.end()] + body + text[end:])
print(f"quad_four_state_test: lost_reset.v: {start.group(1)} {start.group(2)} pin RESETN to 1'b1")
EOF
}

for file in "$top" "$block"; do
  if [ ! -f "$file" ]; then
    say "FAIL missing file $file"
    exit 1
  fi
done

# Pass on the good netlist
say "good netlist $top"
judge good pass "$top" 'all 2 runs pass'
good=$top
if [[ $top == *.def ]]; then
  good=$work/good/top_final.v
fi
if [ ! -f "$good" ]; then
  say "FAIL no netlist of the good case to break"
  exit 1
fi

# Fail when a control flop of a symbol slice has lost its reset
if lose_reset; then
  judge lost_reset fail "$work/lost_reset.v" '  unknown among the first reports: .*symbol_ready\[2\]' \
    'FAIL 2 of 2 runs leave a control output of the row unknown'
else
  failed=$((failed + 1))
fi

# Fail on a missing netlist
judge missing fail "$work/missing.v" 'FAIL missing netlist'

say "$passed passed, $failed failed"
[ $failed -eq 0 ]
