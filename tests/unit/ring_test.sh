#!/bin/sh
# Build and run the ring node unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/${UNIT_BUILD:-build/rtl_ctl}/ring"
mkdir -p "$out"
echo "ring_test: building in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ring_tb -Mdir "$out" -o ring_tb \
  "$root/tests/unit/ring_tb.sv" \
  "$root/rtl/ring_if.sv" "$root/rtl/cfg_regs.sv" "$root/rtl/link_reset.sv" \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}
echo "ring_test: running"
"$out/ring_tb" | tee "$out/run.log"
grep -q "ring_tb: PASS" "$out/run.log"
