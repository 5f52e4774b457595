#!/bin/sh
# Fails unless every tool that the build and the checks call is on the path.
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys sby verilator klayout python3; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
