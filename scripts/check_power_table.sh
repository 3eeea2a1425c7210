#!/usr/bin/env bash
# Power table test
root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/power_table_test}
old_table=$root/runs/power_table_1_1.csv
reference_tables="$root/runs/power_table_1_2_1200.csv $root/runs/power_table_1_2_1300.csv"
mkdir -p "$work"
failed=0

say() { echo "check_power_table: $*"; }

for table in $old_table $reference_tables; do
  if [ ! -f "$table" ]; then
    say "FAIL missing table $table"
    exit 1
  fi
done

# Run the table mode and hold its exit status and output to what is expected
judge() {
  name=$1 status=$2 tables=$3
  shift 3
  arguments=()
  for table in $tables; do
    arguments+=(--table "$table")
  done
  python3 "$root/scripts/power_shares.py" "${arguments[@]}" > "$work/$name.log" 2>&1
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

# Judge the measured tables of both grades together
judge reference pass "$reference_tables" \
  "1.2 GHz: all 5 power limits met: both shares and the three block totals" \
  "1.3 GHz: all 5 power limits met: both shares and the three block totals"

# Refuse the table of 1.1, which names no grade
judge release_1_1_as_kept fail "$old_table" \
  "FAIL $old_table lacks the columns grade, clock_period_ns, simulated_period_ns"

# Derive the test tables from that of 1.1, measured at 1.2 GHz
python3 - "$old_table" "$work" << 'END' || { say "FAIL could not write the test tables"; exit 1; }
import csv
import sys

with open(sys.argv[1], newline="") as handle:
    old_rows = list(csv.DictReader(handle))
grade_1200 = {"grade": "1.2 GHz", "clock_period_ns": "0.8333", "simulated_period_ns": "0.834"}
grade_1300 = {"grade": "1.3 GHz", "clock_period_ns": "0.7692", "simulated_period_ns": "0.770"}
rows = [dict(grade_1200, **row) for row in old_rows]


def write(name, table):
    columns = list(table[0])
    for row in table[1:]:
        columns += [column for column in row if column not in columns]
    with open(f"{sys.argv[2]}/{name}.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(table)


def changed(table, run, **values):
    return [dict(row, **values) if row["bench_run"] == run else dict(row) for row in table]


write("release_1_1", rows)

# Lower the SRAM figures until every limit is met, with the columns that the check writes
sram_mw = {"workload": "40.000", "idle": "2.500", "partial": "17.000"}
within = []
for row in rows:
    row = dict(row, srams_mw=sram_mw[row["bench_run"]])
    row["block_mw"] = f"{float(row['standard_cells_mw']) + float(row['srams_mw']):.3f}"
    within.append(dict(row, block_limit_mw="", block_result=""))
write("within_limits", within)
within_1300 = [dict(row, **grade_1300) for row in within]
write("within_limits_1300", within_1300)

# Raise the standard cells of idle to 12.2% of full load
write("idle_share", changed(rows, "idle", standard_cells_mw="5.118", block_mw="22.548"))

# Take the same table over a 1.3 GHz limit, and break its grade in four ways
write("idle_over_1300", changed(within_1300, "idle", srams_mw="2.900", block_mw="7.126"))
write("grade_period", changed(within_1300, "workload", clock_period_ns="0.8333"))
write("simulated_period", changed(within_1300, "partial", simulated_period_ns="0.834"))
write("unknown_grade", [dict(row, grade="1.25 GHz", clock_period_ns="0.8") for row in within])
write("mixed_grades", changed(within, "idle", **grade_1300))

# Break the table of 1.1 in four ways
write("no_idle_row", [row for row in rows if row["bench_run"] != "idle"])
write("no_block_column", [{column: value for column, value in row.items() if column != "block_mw"} for row in rows])
write("unparsed_value", changed(rows, "idle", block_mw="21.656mW"))
write("unbalanced_value", changed(rows, "idle", block_mw="20.656"))
END

judge release_1_1 fail "$work/release_1_1.csv" \
  "FAIL 1.2 GHz full load: block at 87.471 mW, over the limit of 84.0 mW" \
  "FAIL 1.2 GHz idle: block at 21.656 mW, over the limit of 7.0 mW" \
  "FAIL 1.2 GHz partial load: block at 41.688 mW, over the limit of 32.0 mW" \
  "FAIL 1.2 GHz: 3 of 5 power limits missed"
if grep -q "standard cells at" "$work/release_1_1.log"; then
  say "release_1_1: a share of 1.1 fails, which 1.1 met"
  failed=$((failed + 1))
fi

judge within_limits pass "$work/within_limits.csv $work/within_limits_1300.csv" \
  "1.2 GHz: all 5 power limits met: both shares and the three block totals" \
  "1.3 GHz: all 5 power limits met: both shares and the three block totals"

judge idle_share fail "$work/idle_share.csv" \
  "FAIL 1.2 GHz idle: standard cells at 12.2% of full load, over the limit of 12%" \
  "FAIL 1.2 GHz idle: block at 22.548 mW, over the limit of 7.0 mW"

# Judge both grades together, with only the 1.3 GHz table over a limit
judge idle_over_1300 fail "$work/within_limits.csv $work/idle_over_1300.csv" \
  "1.2 GHz: all 5 power limits met: both shares and the three block totals" \
  "FAIL 1.3 GHz idle: block at 7.126 mW, over the limit of 7.0 mW" \
  "FAIL 1.3 GHz: 1 of 5 power limits missed"

judge grade_period fail "$work/grade_period.csv" \
  "FAIL $work/grade_period.csv: full load is clocked at 0.8333 ns, not at the 0.7692 ns of 1.3 GHz"
judge simulated_period fail "$work/simulated_period.csv" \
  "FAIL $work/simulated_period.csv: partial load was simulated at 0.834 ns, more than 1 ps from the 0.7692 ns of 1.3 GHz"
judge unknown_grade fail "$work/unknown_grade.csv" \
  "FAIL $work/unknown_grade.csv: full load is of grade '1.25 GHz', not of 1.2 GHz or 1.3 GHz"
judge mixed_grades fail "$work/mixed_grades.csv" \
  "FAIL $work/mixed_grades.csv holds rows of 1.2 GHz and of 1.3 GHz"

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
