#!/usr/bin/env bash
# Spare cell check test
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/checks_run/lanes8/final.v}
layout=${2:-$root/build/flow/lanes8/final.def}
work=${3:-$root/build/spare_test}
settings=${SETTINGS_FILE:-$root/flow/settings.tcl}
cluster=spare_c07
mkdir -p "$work"
failed=0

say() { echo "check_spares_test: $*"; }

for file in "$netlist" "$layout" "$settings"; do
  if [ ! -f "$file" ]; then
    say "FAIL missing file $file"
    exit 1
  fi
done

# Run the check and hold its exit status and output to what is expected
judge() {
  name=$1 status=$2 netlist=$3 layout=$4 settings=$5
  shift 5
  python3 "$root/scripts/check_spares.py" "$netlist" "$layout" --settings "$settings" > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -eq 0 ]; }; then
    say "$name: exit $actual, expected a $status"
    failed=$((failed + 1))
  fi
  for line in "$@"; do
    if ! grep -qxF "check_spares: $line" "$work/$name.log"; then
      say "$name: no line '$line' in $work/$name.log"
      failed=$((failed + 1))
    fi
  done
  say "$name: exit $actual, $(tail -n 1 "$work/$name.log")"
}

judge layout pass "$netlist" "$layout" "$settings"

# Remove one cluster from copies of the netlist and the DEF
python3 - "$netlist" "$layout" "$work" "$cluster" << 'END' || { say "FAIL could not write the copies"; exit 1; }
import re
import sys

netlist, layout, work, cluster = sys.argv[1:]
own = re.compile(rf"^\s*(?:\S+\s+)?-?\s*\\?{cluster}_")


def drop_statements(path, out_path, inside):
    kept = []
    pending = []
    removed = 0
    with open(path) as handle:
        for line in handle:
            pending.append(line)
            if not line.rstrip().endswith(";") and inside(pending[0]):
                continue
            if inside(pending[0]) and own.match(pending[0]):
                removed += 1
            else:
                kept.extend(pending)
            pending = []
    kept.extend(pending)
    with open(out_path, "w") as handle:
        handle.writelines(kept)
    return removed


def in_verilog(line):
    return line.startswith(" ") and not line.strip().startswith(("input", "output", "assign", "//"))


section = {"name": None}


def in_def(line):
    words = line.split()
    if words and words[0] in ("COMPONENTS", "NETS"):
        section["name"] = words[0]
    elif words[:1] == ["END"]:
        section["name"] = None
    return section["name"] is not None and words[:1] == ["-"]


removed = drop_statements(netlist, f"{work}/no_cluster.v", in_verilog)
removed_def = drop_statements(layout, f"{work}/no_cluster.def", in_def)
print(f"check_spares_test: {removed} netlist and {removed_def} DEF statements of {cluster} removed")
if removed == 0 or removed_def == 0:
    sys.exit(1)
END

judge no_cluster fail "$work/no_cluster.v" "$work/no_cluster.def" "$settings" \
  "FAIL $cluster: ${cluster}_tie drives no net in the netlist and 39 more" \
  "FAIL 32 of 33 clusters complete, 40 problems"

# Break the settings with a line that the check cannot read
sed 's/^  flop DFFHQNx1_ASAP7_75t_L 2$/  flop DFFHQNx1_ASAP7_75t_L two/' "$settings" > "$work/unparsed_settings.tcl"
judge unparsed_settings fail "$netlist" "$layout" "$work/unparsed_settings.tcl" \
  "FAIL SpareError: unparsed line in spare_mix: '  flop DFFHQNx1_ASAP7_75t_L two'"

if [ $failed -ne 0 ]; then
  say "FAIL $failed unexpected results"
  exit 1
fi
say "every case judged as expected"
