#!/usr/bin/env bash
# ============================================================================
# install_deps.sh
# Installs the packages that the build and tests import
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Python packages of the model and its tests
python3 -m pip install --quiet --disable-pip-version-check pytest numpy klayout

# Machine tools of the flow, which no package provides
bash tools/require.sh
