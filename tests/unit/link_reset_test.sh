#!/usr/bin/env bash
# Reset handshake unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${UNIT_BUILD:-build/unit}/link_reset"
mkdir -p "$build"

# Build with the synchronizer wrappers
echo "link_reset: compiling"
iverilog -g2012 -o "$build/link_reset_tb.vvp" \
  rtl/sync_2ff.sv rtl/reset_sync.sv rtl/link_reset.sv tests/unit/link_reset_tb.sv

# Run against the ADC and the ring clock, and require the pass line
for period in 15.625 50.0; do
  echo "link_reset: running with side B at $period ns"
  vvp -n "$build/link_reset_tb.vvp" +period_b=$period | tee "$build/link_reset_$period.log"
  grep -q '^LINK_RESET PASS$' "$build/link_reset_$period.log"
done
