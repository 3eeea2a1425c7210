#!/usr/bin/env bash
# Drop map on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
header='Instance,Terminal,Layer,X location,Y location,Voltage'
passed=0
failed=0

expect() {
  local name=$1 want=$2
  shift 2
  if python3 scripts/drop_map.py "$work/$name" --die 10 10 --output "$work/$name.png" > "$work/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ]; then
    passed=$((passed + 1))
    echo "drop_map_test: $name gives $want as it should: $(tail -n 1 "$work/$name.log")"
  else
    failed=$((failed + 1))
    echo "drop_map_test: $name should $want but did $got"
    cat "$work/$name.log"
  fi
}

# Write a run folder with one point a net
make_run() {
  mkdir -p "$work/$1/ir"
  printf '%s\n%s\n' "$header" "$2" > "$work/$1/ir/VDD.voltage.csv"
  printf '%s\n%s\n' "$header" "$3" > "$work/$1/ir/VSS.voltage.csv"
}

make_run good 'a,VDD,M1,1.0,2.0,0.69' 'a,VSS,M1,1.0,2.0,0.01'
expect good pass
make_run unparsed 'a,VDD,M1,1.0,2.0,0.69' 'a,VSS,M1,1.0,two,0.01'
expect unparsed fail
make_run outside 'a,VDD,M1,11.0,2.0,0.69' 'a,VSS,M1,1.0,2.0,0.01'
expect outside fail
make_run empty 'a,VDD,M1,1.0,2.0,0.69' ''
expect empty fail
mkdir -p "$work/missing/ir"
expect missing fail

echo "drop_map_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
