#!/bin/bash
# Presence of the flow's tools
set -u
missing=0
for tool in gatesyn laypnr poppy eqcheck openroad klayout verilator signoff; do
    if command -v "$tool" > /dev/null; then
        echo "found $tool"
    else
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
