#!/usr/bin/env bash
# APB access count test
root=$(cd "$(dirname "$0")/.." && pwd)
signoff_dir=${APB_COUNT_SIGNOFF:-$root/build/signoff}
netlist=${APB_COUNT_NETLIST:-$root/build/checks_run/lanes8/final.v}
config=${APB_COUNT_CONFIG:-signoff/regnitz_rrg_t.toml}
work=${APB_COUNT_DIR:-$root/build/apb_count}
lanes=${LANES:-8}
test_name=idle
start=seed1
name=$(basename "$config" .toml)
scratch=$work/test
failed=0

say() { echo "apb_access_count_test: $*"; }

cd "$root" || exit 1
rm -rf "$scratch"
mkdir -p "$scratch"
cases=$(python3 -c "import json, tomllib, sys
config = tomllib.load(open(sys.argv[1], 'rb'))
print(json.load(open(config['design']))['bench']['data'][0])" "$root/$config") || { say "FAIL cannot read $config"; exit 1; }

# Run the count on one start of one test and hold its exit status and lines to what is expected
judge() {
  local label=$1 status=$2 actual line
  shift 2
  local options=()
  while [ "$1" != "--" ]; do
    options+=("$1")
    shift
  done
  shift
  python3 "$root/scripts/apb_access_count.py" --config "$config" --tests "$test_name" --starts "$start" \
    --netlist "$netlist" --signoff-dir "$signoff_dir" --work "$work" --lanes "$lanes" --jobs 1 \
    --runs-dir "$scratch/$label" "${options[@]}" > "$scratch/$label.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -ne 1 ]; }; then
    say "$label: exit $actual, expected a $status"
    failed=$((failed + 1))
  fi
  for line in "$@"; do
    if ! grep -qF -- "$line" "$scratch/$label.log"; then
      say "$label: no line with '$line' in $scratch/$label.log"
      failed=$((failed + 1))
    fi
  done
  grep -E "^$name " "$scratch/$label.log" | sed "s/^/apb_access_count_test: $label: /"
  say "$label: exit $actual, $(tail -n 1 "$scratch/$label.log")"
}

# Count the unchanged case
judge unchanged pass -- "PASS 1 of 1 runs"

# Take one read of the ID register out of a copy of the case
# Its three program words become waits of no cycles, so the program keeps its length and the
# bench its own count in step with the pins, and only the count from the original case shows
# the access missing.
mkdir -p "$scratch/root/$cases/lanes$lanes"
cp "$root/$cases/lanes$lanes/$test_name.residual" "$scratch/root/$cases/lanes$lanes/"
dropped=$(python3 - "$root/$cases/lanes$lanes/$test_name.program" "$scratch/root/$cases/lanes$lanes/$test_name.program" << 'END'
import sys

source, copy = sys.argv[1:]
with open(source) as handle:
    lines = handle.readlines()
words = [index for index, line in enumerate(lines) if line.strip() and not line.startswith("//")]
pc = 0
order = 0
while pc < len(words):
    word = int(lines[words[pc]], 16)
    op = word >> 60
    if op == 15:
        break
    if op == 3:
        order += 1
        if (word >> 40) & 0xF == 1 and word & 0xFFF == 0:
            for offset in range(3):
                lines[words[pc + offset]] = "9000000000000000\n"
            with open(copy, "w") as handle:
                handle.writelines(lines)
            print(order)
            sys.exit(0)
        pc += 2
    pc += 1
sys.exit("no read of 000 in the program")
END
) || { say "FAIL could not write the copy of $test_name.program"; exit 1; }
say "access $dropped of $test_name, a read of 000, taken out of the copy"
judge dropped fail --run-root "$scratch/root" -- \
  "FAIL $name $test_name $start: issued access $dropped (read 000) not at the pins" \
  "FAIL 1 of 1 runs"

# Judge sign-off's own log, which has no count at the pins
mkdir -p "$scratch/no_count"
cp "$signoff_dir/$name/gatesim/final/run.test=$test_name.$start.log" "$scratch/no_count/$test_name.$start.log" \
  || { say "FAIL no sign-off log of $test_name from $start"; exit 1; }
judge no_count fail --logs-only -- "FAIL $name $test_name $start: no pin count in the log" "FAIL 1 of 1 runs"

if [ $failed -ne 0 ]; then
  say "FAIL $failed unexpected results"
  exit 1
fi
say "every case judged as expected"
