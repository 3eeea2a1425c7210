#!/usr/bin/env bash
# Tool presence check
# Stop at once when a tool of the flow is not installed, so that no step fails halfway.
missing=0
for tool in verilator signoff gatesyn laypnr eqcheck poppy openroad klayout; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_tools: $tool is not installed on this machine"
    missing=$((missing + 1))
  fi
done
[ "$missing" -eq 0 ] && echo "check_tools: every tool of the flow is installed"
[ "$missing" -eq 0 ]
