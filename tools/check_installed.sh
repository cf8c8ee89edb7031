#!/usr/bin/env bash
set -euo pipefail

# synthesis, layout, simulation and equivalence
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
