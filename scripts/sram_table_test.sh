#!/usr/bin/env bash
# SRAM table test
root=$(cd "$(dirname "$0")/.." && pwd)
good=${1:-$root/build/sram_table/lanes8}
work=${2:-${good}_test}
flow=${3:-$root/build/flow/lanes8}
make_command=${SRAM_TABLE_MAKE:-make --no-print-directory}
grades="regnitz_rrg_1300_func regnitz_rrg_func"
dropped=u_tap_memory.u_macro
passed=0
failed=0

say() { echo "sram_table_test: $*"; }

for file in "$good/final.v" "$good/sram_table.txt"; do
  if [ ! -f "$file" ]; then
    say "FAIL missing $file: run make sram-table first"
    exit 1
  fi
done
rm -rf "$work" && mkdir -p "$work"

# Take the expected SRAMs from the good run's reports
mapfile -t srams < <(sed -n 's/^sram \([^ ]*\) .*/\1/p' "$good/reports/regnitz_rrg_1300_func_slow.txt")
if [ ${#srams[@]} -ne 10 ]; then
  say "FAIL the good run names ${#srams[@]} SRAMs, not 10"
  exit 1
fi

# Run the table on a case's reports and hold its verdict to what is expected
# A case folder holds a copy of the good reports with one of them spoiled.
judge() {
  local name=$1 status=$2 expected=$3 options=() grade actual
  for grade in $grades; do
    options+=(--grade "$grade" "$work/$name/reports/${grade}_slow.txt" "$work/$name/reports/${grade}_fast.txt")
  done
  for sram in "${srams[@]}"; do
    options+=(--sram "$sram")
  done
  python3 "$root/scripts/sram_table.py" --out "$work/$name" --netlist "$good/final.v" "${options[@]}" \
    > "$work/$name.log" 2>&1
  actual=$?
  if { [ "$status" = pass ] && [ $actual -ne 0 ]; } || { [ "$status" = fail ] && [ $actual -eq 0 ]; } \
     || ! grep -qF "$expected" "$work/$name.log"; then
    say "$name: FAILED, exit $actual where a $status was expected, $(grep -h 'sram_table: \(FAIL\|PASS\)' "$work/$name.log")"
    failed=$((failed + 1))
  else
    say "$name: exit $actual as expected, $(grep -h 'sram_table: \(FAIL\|PASS\)' "$work/$name.log")"
    passed=$((passed + 1))
  fi
}

prepare() {
  mkdir -p "$work/$1/reports"
  cp "$good"/reports/*.txt "$work/$1/reports/"
}

# Judge the good reports as they are
prepare good
judge good pass "sram_table: PASS table of 10 SRAMs"

# Cut a report short
prepare truncated
report=$work/truncated/reports/regnitz_rrg_1300_func_fast.txt
head -n $(($(wc -l < "$report") / 2)) "$report" > "$report.cut" && mv "$report.cut" "$report"
judge truncated fail "no end line, so the report is cut short"

# Leave one SRAM out of a report, with the count at its end lowered to match
prepare missing
report=$work/missing/reports/regnitz_rrg_func_slow.txt
awk -v name="$dropped" '$1 == "sram" {skip = ($2 == name)} $1 == "end" {skip = 0; $3 = $3 - 1} !skip' "$report" > "$report.cut"
mv "$report.cut" "$report"
judge missing fail "no section of SRAM $dropped"

# Leave out every input pin of one SRAM
prepare empty
report=$work/empty/reports/regnitz_rrg_1300_func_slow.txt
awk -v name="$dropped" '$1 == "sram" {inside = ($2 == name)} !(inside && $1 == "input")' "$report" > "$report.cut"
mv "$report.cut" "$report"
judge empty fail "SRAM $dropped has no input pin section"

# Spoil one number
prepare number
report=$work/number/reports/regnitz_rrg_func_fast.txt
awk '!done && $1 == "input" {$6 = "12.3.4"; done = 1} {print}' "$report" > "$report.cut" && mv "$report.cut" "$report"
judge number fail "unparsed line: input"

# Time a copy of the database that lacks one SRAM
say "database: writing a copy of the final database without $dropped"
if $make_command sram-table-copy SRAM_TABLE_FLOW="$flow" SRAM_TABLE_TEST_DIR="$work" \
    SRAM_TABLE_DROP="$dropped" > "$work/copy.log" 2>&1; then
  $make_command sram-table SRAM_TABLE_FLOW="$work/flow" SRAM_TABLE_NAME="$(basename "$work")/run" \
    > "$work/database.log" 2>&1
  actual=$?
  if [ $actual -ne 0 ] && grep -qF "sram_table: FAIL $work/flow/final.odb lacks $dropped" "$work/database.log"; then
    say "database: exit $actual as expected, $(grep -h 'sram_table: FAIL' "$work/database.log")"
    passed=$((passed + 1))
  else
    say "database: FAILED, exit $actual, $(tail -n 3 "$work/database.log")"
    failed=$((failed + 1))
  fi
else
  say "database: FAILED, no copy written, $(tail -n 3 "$work/copy.log")"
  failed=$((failed + 1))
fi

echo "sram_table_test: $passed passed, $failed failed"
[ $failed -eq 0 ]
