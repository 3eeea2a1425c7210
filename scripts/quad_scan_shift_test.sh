#!/usr/bin/env bash
# Row scan shift check test
root=$(cd "$(dirname "$0")/.." && pwd)
top=${1:-$root/build/flow/quad/final.def}
block=${2:-$root/build/quad_scan/block_final.v}
work=${3:-$root/build/quad_scan/test}
simulator=${SIMULATE:-$root/tools/simulate.sh}
slot_lef=${SLOT_LEF:-$root/views/regnitz_rrg_2_1.lef}
threads=${THREADS:-2}
passed=0
failed=0

say() { echo "quad_scan_shift_test: $*"; }

rm -rf "$work"
mkdir -p "$work"

# Run the check and hold it to the expected exit and lines
judge() {
  local name=$1 status=$2 netlist=$3 pattern actual errors=0
  shift 3
  python3 "$root/scripts/quad_scan_shift.py" "$netlist" "$block" --slot-lef "$slot_lef" --simulator "$simulator" \
    --work "$work/$name" --threads "$threads" > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -ne 1 ]; }; then
    say "$name: exit $actual, expected a $status"
    errors=$((errors + 1))
  fi
  for pattern in "$@"; do
    if ! grep -qE "^quad_scan_shift: $pattern" "$work/$name.log"; then
      say "$name: no line like '$pattern' in $work/$name.log"
      errors=$((errors + 1))
    fi
  done
  grep -E '^quad_scan_shift: (FAIL|all [0-9]+ chains|chain +[0-9]+: FAIL)' "$work/$name.log" | head -n 4 \
    | sed "s/^quad_scan_shift: /quad_scan_shift_test: $name: /"
  if [ $errors -eq 0 ]; then
    passed=$((passed + 1))
    say "$name: as expected"
  else
    failed=$((failed + 1))
  fi
}

# Copy the good netlist with one connection changed
# The latch, slot pin or scan flop is found by tracing the good netlist, so that the names of any
# level of the flow serve.
break_netlist() {
  local name=$1 fault=$2
  python3 - "$good" "$block" "$work/$name.v" "$fault" <<'EOF'
import contextlib
import io
import os
import re
import sys

sys.path.insert(0, os.path.join(os.environ["ROOT"], "scripts"))
import netlist
import quad_scan_shift

good, block_path, output, fault = sys.argv[1:]
block = netlist.read_netlist(block_path)
with contextlib.redirect_stdout(io.StringIO()):
    design, drivers = quad_scan_shift.read_top(good, block)
    chains = quad_scan_shift.trace_row(design, drivers, quad_scan_shift.trace_slot(block))

# Break chain 5 at the boundary of u_slot1 and u_slot2, or among the top's own scan flops on it
latch = chains[5]["latch_names"][1]
flops = chains[5]["top_flop_names"]
if len(flops) < 4:
    sys.exit(f"chain 5 holds {len(flops)} of the top's scan flops, too few to break among them")
if fault == "constant":
    instance, pin, net = latch, "D", "1'b0"
elif fault == "other_chain":
    instance, pin, net = latch, "D", design["instances"][chains[6]["latch_names"][1]][1]["D"]
elif fault == "shift_off":
    instance, pin, net = "u_slot2", "scan_enable", "1'b0"
elif fault == "top_constant":
    instance, pin, net = flops[2], "SI", "1'b0"
elif fault == "top_skipped":
    instance, pin, net = flops[3], "SI", design["instances"][flops[2]][1]["SI"]
elif fault == "top_shift_off":
    instance, pin, net = flops[2], "SE", "1'b0"
else:
    sys.exit(f"unknown fault {fault}")
# Escape a net name that holds more than a bus bit, as the netlist writes it
net = net if net.startswith("1'b") or not re.search(r"[^\w\[\]]", net) else f"\\{net} "

# Rewrite the pin inside the instance's statement
with open(good) as handle:
    text = handle.read()
start = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
if not start:
    sys.exit(f"no instance {instance} in {good}")
end = text.index(";", start.end())
body, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", lambda match: f".{pin}({net})", text[start.end():end])
if count != 1:
    sys.exit(f"{instance} has {count} connections on pin {pin}")
with open(output, "w") as handle:
    handle.write(text[:start.end()] + body + text[end:])
print(f"quad_scan_shift_test: {os.path.basename(output)}: {instance} pin {pin} to {net}")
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
judge good pass "$top" 'all 16 chains flush through the four slots'
good=$top
if [[ $top == *.def ]]; then
  good=$work/good/top_final.v
fi
if [ ! -f "$good" ]; then
  say "FAIL no netlist of the good case to break"
  exit 1
fi

# Fail on chain 5 broken between u_slot1 and u_slot2
export ROOT=$root
if break_netlist constant constant; then
  judge constant fail "$work/constant.v" 'FAIL chain 5 does not reach scan_in\[5\]: net .* has no driver'
else
  failed=$((failed + 1))
fi
if break_netlist other_chain other_chain; then
  judge other_chain fail "$work/other_chain.v" 'FAIL chain 5 leaves u_slot1 at pin scan_out\[6\], not scan_out\[5\]'
else
  failed=$((failed + 1))
fi

# Fail in simulation when one slot does not shift
if break_netlist shift_off shift_off; then
  judge shift_off fail "$work/shift_off.v" 'chain +[0-9]+: FAIL ' 'FAIL [0-9]+ of 16 chains do not flush'
else
  failed=$((failed + 1))
fi

# Fail on chain 5 broken among the top's own scan flops
if break_netlist top_constant top_constant; then
  judge top_constant fail "$work/top_constant.v" 'FAIL chain 5 does not reach scan_in\[5\]: net .* has no driver'
else
  failed=$((failed + 1))
fi
if break_netlist top_skipped top_skipped; then
  judge top_skipped fail "$work/top_skipped.v" "FAIL 1 of the top's [0-9]+ scan flops are on no chain"
else
  failed=$((failed + 1))
fi

# Fail in simulation when one of them does not shift
if break_netlist top_shift_off top_shift_off; then
  judge top_shift_off fail "$work/top_shift_off.v" 'chain  5: FAIL ' 'FAIL 1 of 16 chains do not flush'
else
  failed=$((failed + 1))
fi

# Fail on a missing netlist
judge missing fail "$work/missing.v" 'FAIL missing netlist'

say "$passed passed, $failed failed"
[ $failed -eq 0 ]
