#!/usr/bin/env bash
# Spare cell check test
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/checks_run/lanes8/final.v}
layout=${2:-$root/build/flow/lanes8/final.def}
work=${3:-$root/build/spare_test}
settings=${SETTINGS_FILE:-$root/flow/settings.tcl}
eco_netlist=${ECO_NETLIST:-$root/build/eco/checks/final.v}
eco_layout=${ECO_DEF:-$root/build/eco/flow/final.def}
used=${USED_SPARES:-$root/build/eco/patch/used_spares.txt}
cluster=spare_c07
mkdir -p "$work"
failed=0

say() { echo "check_spares_test: $*"; }

for file in "$netlist" "$layout" "$settings" "$eco_netlist" "$eco_layout" "$used"; do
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
  grep -m 1 '^check_spares: FAIL spare_' "$work/$name.log" | sed "s/^/check_spares_test: $name: /"
  say "$name: exit $actual, $(tail -n 1 "$work/$name.log")"
}

judge layout pass "$netlist" "$layout" "$settings" ""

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

judge no_cluster fail "$work/no_cluster.v" "$work/no_cluster.def" "$settings" "" \
  "FAIL $cluster: ${cluster}_tie drives no net in the netlist and 39 more" \
  "FAIL 32 of 33 clusters complete, 40 problems"

# Break the settings with a line that the check cannot read
sed 's/^  flop DFFHQNx1_ASAP7_75t_L 2$/  flop DFFHQNx1_ASAP7_75t_L two/' "$settings" > "$work/unparsed_settings.tcl"
judge unparsed_settings fail "$netlist" "$layout" "$work/unparsed_settings.tcl" "" \
  "FAIL SpareError: unparsed line in spare_mix: '  flop DFFHQNx1_ASAP7_75t_L two'"

# Check the metal-only ECO's layout against its used list
judge eco_layout pass "$eco_netlist" "$eco_layout" "$settings" "$used" \
  "PASS all 33 clusters complete: 627 cells fixed and off the scan chains..."

# Put a used spare's input back on its tie net, drop another spare from the list and list a tied one
cases=$work/eco_cases.txt
python3 - "$eco_netlist" "$used" "$work" << 'END' > "$cases" || { say "FAIL could not write the ECO cases"; exit 1; }
import re
import sys

netlist, used, work = sys.argv[1:]
with open(netlist) as handle:
    text = handle.read()
with open(used) as handle:
    names = [line.split("#", 1)[0].strip() for line in handle]
names = [name for name in names if name]
if len(names) < 2:
    sys.exit(f"{used} lists {len(names)} spares, at least 2 are needed")

statement = re.compile(r"^\s*\S+\s+(spare_c\d+)_(\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
spares = {}
for match in statement.finditer(text):
    cluster, rest, body = match.groups()
    spares[f"{cluster}_{rest}"] = (cluster, match.span(3), connection.findall(body))

# Tie the first input of the first listed spare
tied = names[0]
cluster, (start, end), pins = spares[tied]
pin, net = next((pin, net) for pin, net in pins if pin not in ("Y", "QN"))
body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({cluster}_tie_lo)", text[start:end], count=1)
with open(f"{work}/tied_input.v", "w") as handle:
    handle.write(text[:start] + body + text[end:])
print("tied", tied, pin, cluster, net)

# Leave the last listed spare out of the list
with open(f"{work}/unlisted.txt", "w") as handle:
    handle.writelines(f"{name}\n" for name in names[:-1])
print("unlisted", names[-1], spares[names[-1]][0])

# List a spare that is still tied and open
unused = next(name for name, (cluster, span, pins) in sorted(spares.items()) if name not in names and
              not name.endswith("_tie") and all(net == f"{cluster}_tie_lo" for pin, net in pins))
with open(f"{work}/listed_unused.txt", "w") as handle:
    handle.writelines(f"{name}\n" for name in names + [unused])
print("unused", unused, spares[unused][0])
END
read -r _ tied tied_pin tied_cluster function_net < <(grep '^tied ' "$cases")
read -r _ unlisted unlisted_cluster < <(grep '^unlisted ' "$cases")
read -r _ unused unused_cluster < <(grep '^unused ' "$cases")
say "$tied/$tied_pin moved from $function_net to ${tied_cluster}_tie_lo"
say "$unlisted left out of the used list, $unused added to it"

judge tied_input fail "$work/tied_input.v" "$eco_layout" "$settings" "$used" \
  "FAIL $tied_cluster: $tied/$tied_pin is on its tie net ${tied_cluster}_tie_lo, though $tied is listed as used..." \
  "FAIL 32 of 33 clusters complete..."
judge unlisted fail "$eco_netlist" "$eco_layout" "$settings" "$work/unlisted.txt" \
  "FAIL $unlisted_cluster: $unlisted is used but not listed in $work/unlisted.txt..." \
  "FAIL 32 of 33 clusters complete..."
judge listed_unused fail "$eco_netlist" "$eco_layout" "$settings" "$work/listed_unused.txt" \
  "FAIL $unused_cluster: $unused is listed as used but is still tied and open" \
  "FAIL 32 of 33 clusters complete, 1 problems"

if [ $failed -ne 0 ]; then
  say "FAIL $failed unexpected results"
  exit 1
fi
say "every case judged as expected"
