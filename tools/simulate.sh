#!/usr/bin/env bash
# Simulator run for the project's own checks

set -o errexit -o nounset -o pipefail

usage="usage: simulate.sh --top TOP --files LIST.f --log LOG [--activity SAIF --scope PATH --from-ns T] [+PLUSARG ...]"
top=""
files=""
log=""
activity=()
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --top) top=$2 ;;
    --files) files=$2 ;;
    --log) log=$2 ;;
    --activity) activity+=(--activity "$2") ;;
    --scope) activity+=(--activity-scope "$2") ;;
    --from-ns) activity+=(--activity-from "$2") ;;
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
status=0
"$simulator" sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" \
  --cache "$(dirname "$log")/simulator_cache" "${activity[@]}" "$@" > "$log" 2>&1 || status=$?
echo "simulate: exit $status"
exit $status
