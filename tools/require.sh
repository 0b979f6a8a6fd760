#!/usr/bin/env bash
# Fail unless every tool that the project's make targets call is on PATH:
# the sign-off command, synthesis, layout, simulation and equivalence tools,
# and the open tools beside them.
set -u
missing=""
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tool: $tool at $(command -v "$tool")"
  else
    missing="$missing $tool"
  fi
done
if [ -n "$missing" ]; then
  echo "missing tool:$missing"
  exit 1
fi
