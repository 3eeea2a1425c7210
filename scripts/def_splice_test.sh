#!/usr/bin/env bash
# Route splice test
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: $0 PATCHED_DEF SCRATCH_DEF ROUTE_NETS [WORK_DIR]" >&2
  exit 2
fi
patched=$1
scratch=$2
nets=$3
work=${4:-$root/build/def_splice_test}
mkdir -p "$work"
passed=0
failed=0

say() { echo "def_splice_test: $*"; }

for file in "$patched" "$scratch" "$nets"; do
  if [ ! -f "$file" ]; then
    say "missing file $file"
    say "0 passed, 1 failed"
    exit 1
  fi
done

# Run the splice and hold its exit status and one of its lines to what is expected
judge() {
  local name=$1 status=$2 scratch=$3 nets=$4 line=$5
  local final=$work/final_$1.def log=$work/$1.log actual result summary
  say "$name: expecting a $status"
  python3 "$root/scripts/def_splice.py" "$patched" "$scratch" "$nets" -o "$final" > "$log" 2>&1
  actual=$?
  result=passed
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -eq 0 ]; }; then
    say "$name: exit $actual, expected a $status"
    result=failed
  fi
  if ! grep -qF "def_splice: $line" "$log"; then
    say "$name: no line '$line' in $log"
    result=failed
  fi
  if [ "$status" = fail ] && [ -e "$final" ]; then
    say "$name: a final DEF was left behind"
    result=failed
  fi
  summary=$(grep -m 1 '^def_splice: FAIL' "$log" || tail -n 1 "$log")
  say "$name: exit $actual, $result (${summary#def_splice: })"
  if [ $result = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Write the bad inputs
say "writing bad inputs into $work"
cases=$(python3 - "$scratch" "$nets" "$work" << 'END'
import re
import sys

scratch_path, nets_path, work = sys.argv[1:]
with open(nets_path) as handle:
    names = [line.strip() for line in handle if line.strip()]
with open(scratch_path, encoding="latin-1", newline="") as handle:
    scratch = handle.read()
entry = re.compile(r"(?m)^    - (\S+) [^;]*;\n")
wire = re.compile(r"(\+ ROUTED|NEW) (M\d+) (\d+ )?\( (\d+) (\d+) \) \( (\S+) (\S+) \)")


def write(name, text):
    with open(f"{work}/{name}", "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


def net_entries(section):
    start = scratch.index(f"\n{section} ")
    end = scratch.index(f"\nEND {section}\n", start)
    position = start
    while True:
        match = entry.search(scratch, position, end)
        if not match:
            return
        yield match
        position = match.end()


# Move the first wire of a held net by one M2 track
for match in net_entries("SPECIALNETS"):
    held = match.group(1)
    found = wire.search(match.group(0))
    if held not in ("VDD", "VSS") and found:
        start = match.start() + found.start(4)
        y = int(found.group(5))
        write("scratch_held_moved.def", scratch[:start] + scratch[start:].replace(f"{y} )", f"{y + 36} )", 1))
        break

# Drop the first listed net from the scratch DEF
missing = names[0]
match = next(match for match in net_entries("NETS") if match.group(1) == missing)
count = re.search(r"(?m)^NETS (\d+) ;", scratch)
write("scratch_net_missing.def", scratch[:count.start()] + f"NETS {int(count[1]) - 1} ;"
      + scratch[count.end():match.start()] + scratch[match.end():])

# Raise the first wire of the last listed net to M8
raised = names[-1]
match = next(match for match in net_entries("NETS") if match.group(1) == raised)
found = wire.search(match.group(0))
start = match.start() + found.start(2)
write("scratch_grid_layer.def", scratch[:start] + "M8" + scratch[start + len(found.group(2)):])

# Leave the last net off the list
write("unlisted.txt", "\n".join(names[:-1]) + "\n")
print(held, missing, raised)
END
) || { say "could not write the bad inputs"; say "0 passed, 1 failed"; exit 1; }
read -r held missing raised <<< "$cases"

judge good pass "$scratch" "$nets" "PASS "
judge held_moved fail "$work/scratch_held_moved.def" "$nets" "FAIL held net $held has a "
judge net_missing fail "$work/scratch_net_missing.def" "$nets" "FAIL listed net $missing is missing from the scratch DEF"
judge grid_layer fail "$work/scratch_grid_layer.def" "$nets" "FAIL listed net $raised has shapes on M8, "
judge unlisted fail "$scratch" "$work/unlisted.txt" "FAIL the scratch DEF routed $raised, which is not listed"

say "$passed passed, $failed failed"
[ $failed -eq 0 ]
