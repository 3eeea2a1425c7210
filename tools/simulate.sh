#!/usr/bin/env bash
# Simulator run for the project's own checks

set -o errexit -o nounset -o pipefail

# Convert ns to the simulator's ticks, which are picoseconds, the finest precision in the design
ticks() {
  awk -v ns="$1" 'BEGIN { if (ns !~ /^[0-9]+(\.[0-9]+)?$/) exit 1; printf "%d", ns * 1000 + 0.5 }' \
    || { echo "simulate: FAIL $1 is no time in ns" >&2; exit 2; }
}

usage="usage: simulate.sh --top TOP --files LIST.f --log LOG [--activity SAIF --scope PATH --from-ns T --to-ns T] [+PLUSARG ...]"
top=""
files=""
log=""
activity=()
stop_ps=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --top) top=$2 ;;
    --files) files=$2 ;;
    --log) log=$2 ;;
    --activity) activity+=(--activity "$2") ;;
    --scope) activity+=(--activity-scope "$2") ;;
    --from-ns) activity+=(--activity-from "$(ticks "$2")") ;;
    --to-ns) stop_ps=$(ticks "$2") ;;
    *) echo "simulate: FAIL unknown option $1"; echo "$usage"; exit 2 ;;
  esac
  shift 2
done
if [[ -z $top || -z $files || -z $log ]]; then
  echo "simulate: FAIL $usage"
  exit 2
fi

# Check the simulator and the file list
simulator=${SIM:-poppy}
if ! command -v "$simulator" > /dev/null; then
  echo "simulate: FAIL no simulator $simulator on PATH"
  exit 2
fi
if [[ ! -f $files ]]; then
  echo "simulate: FAIL missing file list $files"
  exit 2
fi

# Run in four states without timing checks
# Timing checks are left out because the netlists carry no delays, and every register then
# starts unknown, as the checks expect.
echo "simulate: $top from $files, log $log"
stop=()
status_file=$log.status
if [[ -n $stop_ps ]]; then
  stop=(-timeout "$stop_ps")
fi
status=0
"$simulator" sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" \
  --cache "$(dirname "$log")/simulator_cache" --status "$status_file" --status-ended \
  "${activity[@]}" "${stop[@]}" "$@" > "$log" 2>&1 || status=$?

# Take a stop at the asked time as a pass
# The simulator exits 1 both on a failed run and on its time limit, and only its status file
# tells them apart. It gives the time of the last event before the limit.
ended=$(awk '$1 == "timeout" { print $2 }' "$status_file" 2> /dev/null || true)
if [[ -n $stop_ps && $status -eq 1 && -n $ended ]] && (( ended <= stop_ps )); then
  echo "simulate: stopped at $ended ps as asked"
  status=0
fi
echo "simulate: exit $status"
exit $status
