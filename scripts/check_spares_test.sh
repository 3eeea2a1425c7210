#!/usr/bin/env bash
# Spare cell check test
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/checks_run/lanes8/final.v}
layout=${2:-$root/build/flow/lanes8/final.def}
work=${3:-$root/build/spare_test}
settings=${SETTINGS_FILE:-$root/flow/settings.tcl}
used_cluster=spare_c00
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
# A used list of "" runs the check without one. An expected line that ends in "..." need only
# begin the logged line.
judge() {
  local name=$1 status=$2 netlist=$3 layout=$4 settings=$5 used_list=$6 options actual line
  shift 6
  options=(--settings "$settings")
  if [ -n "$used_list" ]; then
    options+=(--used "$used_list")
  fi
  python3 "$root/scripts/check_spares.py" "$netlist" "$layout" "${options[@]}" > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -eq 0 ]; }; then
    say "$name: exit $actual, expected a $status"
    failed=$((failed + 1))
  fi
  for line in "$@"; do
    if [ "${line%...}" != "$line" ]; then
      awk -v start="check_spares: ${line%...}" 'index($0, start) == 1 {found = 1} END {exit !found}' "$work/$name.log"
    else
      grep -qxF "check_spares: $line" "$work/$name.log"
    fi
    if [ $? -ne 0 ]; then
      say "$name: no line '$line' in $work/$name.log"
      failed=$((failed + 1))
    fi
  done
  grep -E -m 3 '^check_spares: FAIL (spare_|flop)' "$work/$name.log" | sed "s/^/check_spares_test: $name: /"
  say "$name: exit $actual, $(tail -n 1 "$work/$name.log")"
}

judge layout pass "$netlist" "$layout" "$settings" "" \
  "PASS all 40 clusters complete: 960 cells tied, fixed and off the scan chains, every flop within..."

# Choose the cluster farthest from its neighbours
# Its flops then lie farther than the limit from every other cluster once it is gone.
read -r cluster gap < <(python3 - "$layout" << 'END'
import math
import re
import sys

component = re.compile(r"^\s*- (spare_c\d+)_\S+ \S+ .*\( (-?\d+) (-?\d+) \)")
places = {}
with open(sys.argv[1]) as handle:
    for line in handle:
        match = component.match(line)
        if match:
            places.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
centres = {name: (sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells))
           for name, cells in places.items()}
gaps = {name: min(math.dist(centre, other) for key, other in centres.items() if key != name)
        for name, centre in centres.items()}
chosen = max(sorted(gaps), key=gaps.get)
print(chosen, f"{gaps[chosen] / 1000:.1f}")
END
)
if [ -z "$cluster" ]; then
  say "FAIL no spare clusters found in $layout"
  exit 1
fi
say "$cluster is $gap um from its nearest neighbour"

# Remove that cluster from copies of the netlist and the DEF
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

judge no_cluster fail "$work/no_cluster.v" "$work/no_cluster.def" "$settings" "" \
  "FAIL $cluster: ${cluster}_tie drives no net in the netlist and 49 more" \
  "FAIL flop ..." \
  "FAIL 39 of 40 clusters complete, 51 problems"

# Break the settings with a line that the check cannot read
sed 's/^  flop DFFHQNx1_ASAP7_75t_L 2$/  flop DFFHQNx1_ASAP7_75t_L two/' "$settings" > "$work/unparsed_settings.tcl"
judge unparsed_settings fail "$netlist" "$layout" "$work/unparsed_settings.tcl" "" \
  "FAIL SpareError: unparsed line in spare_mix: '  flop DFFHQNx1_ASAP7_75t_L two'"

# Use one spare in copies of the netlist and the DEF
# The NAND2 of the first cluster takes both inputs from the input net of a plain inverter or
# buffer and drives that cell's input instead, as a metal-only change would connect it.
spare=${used_cluster}_nand2_0
python3 - "$root/scripts" "$netlist" "$layout" "$work" "$spare" "${used_cluster}_tie_lo" << 'END' \
  || { say "FAIL could not write the used copies"; exit 1; }
import re
import sys

scripts, netlist_path, layout, work, spare, tie_net = sys.argv[1:]
sys.path.insert(0, scripts)
import netlist  # noqa: E402

design = netlist.read_netlist(netlist_path)
drivers = {net for master, pins in design["instances"].values() for pin, net in pins.items() if pin in ("Y", "QN")}
target = next(name for name, (master, pins) in sorted(design["instances"].items())
              if re.match(r"^(INV|BUF)x\d+_ASAP7", master) and re.match(r"^_\d+_$", name)
              and re.match(r"^_\d+_$", pins.get("A", "")) and pins["A"] in drivers)
source = design["instances"][target][1]["A"]
new_net = "eco_used_y"

# Rewrite the spare and the target in the netlist
with open(netlist_path) as handle:
    text = handle.read()
spare_statement = re.compile(rf"^(\s*)(NAND2\w+) {spare} \(.*?\);", re.M | re.S)
text, count = spare_statement.subn(rf"\g<1>\g<2> {spare} (.A({source}),\n    .B({source}),\n    .Y({new_net}));",
                                   text, count=1)
target_statement = re.compile(rf"^(\s*\S+ {target} \(.*?)\.A\({source}\)(.*?\);)", re.M | re.S)
text, target_count = target_statement.subn(rf"\g<1>.A({new_net})\g<2>", text, count=1)
text, wire_count = re.subn(r"^(\s*wire )", rf"\g<1>{new_net};\n\g<1>", text, count=1, flags=re.M)
if (count, target_count, wire_count) != (1, 1, 1):
    sys.exit(f"could not rewrite {spare} and {target} in {netlist_path}")
with open(f"{work}/used.v", "w") as handle:
    handle.write(text)

# Put the same change into the DEF
changed = 0
with open(layout) as handle, open(f"{work}/used.def", "w") as out:
    statement = []
    in_nets = False
    for line in handle:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        if in_nets and words[:2] == ["END", "NETS"]:
            out.write(f"    - {new_net} ( {spare} Y ) ( {target} A ) + USE SIGNAL ;\n")
            in_nets = False
        statement.append(line)
        if in_nets and statement[0].lstrip().startswith("- ") and not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if in_nets and re.match(rf"^\s*- {tie_net} ", text):
            text = text.replace(f" ( {spare} A )", "").replace(f" ( {spare} B )", "")
            changed += 1
        elif in_nets and re.match(rf"^\s*- {source} ", text):
            text = text.replace(f" ( {target} A )", "")
            text = text.replace(f"- {source} ", f"- {source} ( {spare} A ) ( {spare} B ) ", 1)
            changed += 1
        out.write(text)
if changed != 2:
    sys.exit(f"{changed} DEF nets changed, 2 expected")
print(f"check_spares_test: {spare} takes {source} from {target}/A and drives it on {new_net}")
END
echo "$spare" > "$work/used.txt"
judge used_layout pass "$work/used.v" "$work/used.def" "$settings" "$work/used.txt" \
  "$used_cluster: 24 cells, fixed at ..." \
  "PASS all 40 clusters complete: 960 cells fixed and off the scan chains, 1 spares used as listed..."

# Put the used spare's input back on its tie net
sed -E "/ $spare \(/,/;/ s/\.A\([^()]*\)/.A(${used_cluster}_tie_lo)/" "$work/used.v" > "$work/tied_input.v"
judge tied_input fail "$work/tied_input.v" "$work/used.def" "$settings" "$work/used.txt" \
  "FAIL $used_cluster: $spare/A is on its tie net ${used_cluster}_tie_lo, though $spare is listed as used..." \
  "FAIL 39 of 40 clusters complete..."

# Leave the used spare out of the list, then list a spare that is still tied
echo "# no spare used" > "$work/unlisted.txt"
judge unlisted fail "$work/used.v" "$work/used.def" "$settings" "$work/unlisted.txt" \
  "FAIL $used_cluster: $spare is used but not listed in $work/unlisted.txt..." \
  "FAIL 39 of 40 clusters complete..."
printf '%s\n%s\n' "$spare" spare_c01_inv_0 > "$work/listed_unused.txt"
judge listed_unused fail "$work/used.v" "$work/used.def" "$settings" "$work/listed_unused.txt" \
  "FAIL spare_c01: spare_c01_inv_0 is listed as used but is still tied and open" \
  "FAIL 39 of 40 clusters complete, 1 problems"

if [ $failed -ne 0 ]; then
  say "FAIL $failed unexpected results"
  exit 1
fi
say "every case judged as expected"
