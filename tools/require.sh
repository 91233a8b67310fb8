#!/usr/bin/env bash
# ============================================================================
# require.sh
# Fails unless every tool of the flow is installed
# ============================================================================
set -euo pipefail

missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys klayout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "require: '$tool' is not on PATH" >&2
        missing=1
    fi
done
exit "$missing"
