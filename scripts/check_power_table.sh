#!/usr/bin/env bash
# Power table test
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/power_table_test}
old_table=$root/runs/power_table_1_1.csv
mkdir -p "$work"
failed=0

say() { echo "check_power_table: $*"; }

if [ ! -f "$old_table" ]; then
  say "FAIL missing table $old_table"
  exit 1
fi

# Run the table mode and hold its exit status and output to what is expected
judge() {
  name=$1 status=$2 table=$3
  shift 3
  python3 "$root/scripts/power_shares.py" --table "$table" > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -eq 0 ]; }; then
    say "$name: exit $actual, expected a $status"
    failed=$((failed + 1))
  fi
  for line in "$@"; do
    if ! grep -qxF "power_shares: $line" "$work/$name.log"; then
      say "$name: no line '$line' in $work/$name.log"
      failed=$((failed + 1))
    fi
  done
  say "$name: exit $actual, $(tail -n 1 "$work/$name.log")"
}

# Judge release 1.1, which misses every block total of 1.2 but meets both shares
judge release_1_1 fail "$old_table" \
  "FAIL full load: block at 87.471 mW, over the limit of 84.0 mW" \
  "FAIL idle: block at 21.656 mW, over the limit of 7.0 mW" \
  "FAIL partial load: block at 41.688 mW, over the limit of 32.0 mW" \
  "FAIL 3 of 5 power limits missed"
if grep -q "standard cells at" "$work/release_1_1.log"; then
  say "release_1_1: a share of 1.1 fails, which 1.1 met"
  failed=$((failed + 1))
fi

# Derive the test tables from that of 1.1
python3 - "$old_table" "$work" << 'END' || { say "FAIL could not write the test tables"; exit 1; }
import csv
import sys

with open(sys.argv[1], newline="") as handle:
    rows = list(csv.reader(handle))


def write(name, table):
    with open(f"{sys.argv[2]}/{name}.csv", "w", newline="") as handle:
        csv.writer(handle).writerows(table)


# Lower the SRAM figures until every limit is met, in the columns that the check writes
sram_mw = {"workload": "40.000", "idle": "2.500", "partial": "17.000"}
within = [rows[0] + ["block_limit_mw", "block_result"]]
for row in rows[1:]:
    row = list(row)
    row[7] = sram_mw[row[1]]
    row[8] = f"{float(row[5]) + float(row[7]):.3f}"
    within.append(row + ["", ""])
write("within_limits", within)

# Raise the standard cells of idle to 12.2% of full load
over = [list(row) for row in rows]
over[2][5] = "5.118"
over[2][8] = "22.548"
write("idle_share", over)

write("no_idle_row", [row for row in rows if row[1] != "idle"])
write("no_block_column", [row[:8] + row[9:] for row in rows])
write("unparsed_value", [row[:8] + ["21.656mW"] + row[9:] if row[1] == "idle" else row for row in rows])
write("unbalanced_value", [row[:8] + ["20.656"] + row[9:] if row[1] == "idle" else row for row in rows])
END

judge within_limits pass "$work/within_limits.csv" \
  "all 5 power limits met: both shares and the three block totals"

judge idle_share fail "$work/idle_share.csv" \
  "FAIL idle: standard cells at 12.2% of full load, over the limit of 12%" \
  "FAIL idle: block at 22.548 mW, over the limit of 7.0 mW"

# Break the table of 1.1 in four ways
judge no_idle_row fail "$work/no_idle_row.csv" \
  "FAIL $work/no_idle_row.csv lacks the row of idle"
judge no_block_column fail "$work/no_block_column.csv" \
  "FAIL $work/no_block_column.csv lacks the column block_mw"
judge unparsed_value fail "$work/unparsed_value.csv" \
  "FAIL $work/unparsed_value.csv: block_mw of idle is '21.656mW', not a number"
judge unbalanced_value fail "$work/unbalanced_value.csv" \
  "FAIL $work/unbalanced_value.csv: idle gives standard cells 4.226 mW and SRAMs 17.430 mW, which do not add up to the block's 20.656 mW"

if [ $failed -ne 0 ]; then
  say "FAIL $failed unexpected results"
  exit 1
fi
say "every table judged as expected"
