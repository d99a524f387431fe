#!/usr/bin/env bash
missing=0
for command in gatesyn laypnr eqcheck; do
  if ! command -v "$command" > /dev/null 2>&1; then
    echo "tools: $command is not installed"
    missing=1
  fi
done
exit $missing
