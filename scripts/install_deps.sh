#!/usr/bin/env bash
# Install the packages that the build and checks use
set -euo pipefail

# Check the tools that the machine image provides
echo "install: checking tools"
missing=0
for tool in yosys openroad sta verilator iverilog klayout signoff make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install: missing tool $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "install: FAILED, tools above are not on PATH"
  exit 1
fi

# Install patch, which applies the ECO's RTL patches
if ! command -v patch >/dev/null 2>&1; then
  echo "install: apt-get install patch"
  apt-get update -qq && apt-get install -y -qq patch
fi

# Install Python packages of the model
if ! python3 -c "import numpy" >/dev/null 2>&1; then
  echo "install: pip install numpy"
  python3 -m pip install --quiet numpy
fi
echo "install: done"
