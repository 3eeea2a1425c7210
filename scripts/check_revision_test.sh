#!/usr/bin/env bash
# Revision check test
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/checks_run/lanes8/final.v}
layout=${2:-$root/build/flow/lanes8/final.def}
work=${3:-$root/build/revision_test}
settings=${SETTINGS_FILE:-$root/flow/settings.tcl}
moved_bit=2
missing_bit=5
mkdir -p "$work"
failed=0

say() { echo "check_revision_test: $*"; }

for file in "$netlist" "$layout" "$settings"; do
  if [ ! -f "$file" ]; then
    say "FAIL missing file $file"
    exit 1
  fi
done

# Run the check and hold its exit status and output to what is expected
# An expected line that ends in "..." need only begin the logged line.
judge() {
  local name=$1 status=$2 netlist=$3 layout=$4 actual line
  shift 4
  python3 "$root/scripts/check_revision.py" "$netlist" "$layout" --settings "$settings" "${options[@]}" \
    > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -eq 0 ]; }; then
    say "$name: exit $actual, expected a $status"
    failed=$((failed + 1))
  fi
  for line in "$@"; do
    if [ "${line%...}" != "$line" ]; then
      awk -v start="check_revision: ${line%...}" 'index($0, start) == 1 {found = 1} END {exit !found}' "$work/$name.log"
    else
      grep -qxF "check_revision: $line" "$work/$name.log"
    fi
    if [ $? -ne 0 ]; then
      say "$name: no line '$line' in $work/$name.log"
      failed=$((failed + 1))
    fi
  done
  grep -m 2 '^check_revision: FAIL' "$work/$name.log" | sed "s/^/check_revision_test: $name: /"
  say "$name: exit $actual, $(tail -n 1 "$work/$name.log")"
}

options=()
judge layout pass "$netlist" "$layout" \
  "the netlist reads revision 0x03" \
  "PASS revision 0x03 read from 8 tie pairs, twins open, within 3.0 um and FIXED"

# Expect another revision on the same layout
options=(--revision 0x07)
judge other_revision fail "$netlist" "$layout" \
  "FAIL bit $moved_bit reads u_low (0) on ..." \
  "FAIL 2 problems with the revision cells"
options=()

# Move one bit to its twin and take another bit's twin away, in copies
python3 - "$netlist" "$layout" "$work" "$moved_bit" "$missing_bit" << 'END' || { say "FAIL could not write the copies"; exit 1; }
import re
import sys

netlist, layout, work, moved_bit, missing_bit = sys.argv[1:]
cell = r"\\?u_registers\.u_revision\.g_bit\\?\[{bit}\\?\]\.u_{kind}"

with open(netlist) as handle:
    text = handle.read()

# Swap the nets of the moved bit's two ties, as a metal change would
ties = {}
for kind, pin in (("high", "H"), ("low", "L")):
    found = re.findall(rf"{cell.format(bit=moved_bit, kind=kind)}\s*\(\s*\.{pin}\(\s*(\S+?)\s*\)\s*\)", text)
    if len(found) != 1:
        sys.exit(f"bit {moved_bit} u_{kind} appears {len(found)} times in {netlist}")
    ties[kind] = (pin, found[0])
moved = text
for kind, other in (("high", "low"), ("low", "high")):
    pin, net = ties[kind]
    moved, count = re.subn(rf"({cell.format(bit=moved_bit, kind=kind)}\s*\(\s*\.{pin}\()\s*\S+?\s*(\)\s*\))",
                           rf"\g<1>{ties[other][1]}\g<2>", moved)
    if count != 1:
        sys.exit(f"could not move bit {moved_bit} u_{kind}")
with open(f"{work}/moved_bit.v", "w") as handle:
    handle.write(moved)
print(f"check_revision_test: bit {moved_bit} moved from {ties['low'][1]} to {ties['high'][1]}")

# Take the twin of the missing bit out of the netlist
twin = re.compile(rf"^\s*\S+\s+{cell.format(bit=missing_bit, kind='high')}\s*\(.*?\);\s*$", re.M | re.S)
without, count = twin.subn("", text, count=1)
if count != 1:
    sys.exit(f"bit {missing_bit} u_high not found in {netlist}")
with open(f"{work}/no_twin.v", "w") as handle:
    handle.write(without)

# Take it out of the DEF, with its net
name = re.compile(rf"^\s*- {cell.format(bit=missing_bit, kind='high')} ")
pin = re.compile(rf"\( {cell.format(bit=missing_bit, kind='high')} H \)")
removed = 0
with open(layout) as handle, open(f"{work}/no_twin.def", "w") as out:
    statement = []
    for line in handle:
        statement.append(line)
        if not line.rstrip().endswith(";") and statement[0].lstrip().startswith("- "):
            continue
        text = "".join(statement)
        statement = []
        if name.match(text) or (text.lstrip().startswith("- ") and pin.search(text)):
            removed += 1
            continue
        out.write(text)
    out.write("".join(statement))
if removed != 2:
    sys.exit(f"{removed} DEF statements of bit {missing_bit} u_high removed, 2 expected")
print(f"check_revision_test: bit {missing_bit} u_high and its net removed")
END

judge moved_bit fail "$work/moved_bit.v" "$layout" \
  "FAIL bit $moved_bit reads u_high (1) on ..." \
  "the netlist reads revision 0x07" \
  "FAIL 3 problems with the revision cells"
judge no_twin fail "$work/no_twin.v" "$work/no_twin.def" \
  "FAIL bit $missing_bit has no u_high in the netlist and 1 more" \
  "FAIL 2 problems with the revision cells"
judge missing_layout fail "$netlist" "$work/absent.def" \
  "FAIL RevisionError: missing file $work/absent.def"

if [ $failed -ne 0 ]; then
  say "FAIL $failed unexpected results"
  exit 1
fi
say "every case judged as expected"
