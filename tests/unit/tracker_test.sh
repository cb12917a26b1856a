#!/bin/sh
# Build and run the tracker unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/rtl_ctl/tracker"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
echo "tracker_test: building in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tracker_tb -Mdir "$out" -o tracker_tb \
  "$root/tests/unit/tracker_tb.sv" \
  "$root/rtl/tracker.sv" "$root/rtl/sram_2p256x32.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}
echo "tracker_test: running"
"$out/tracker_tb" | tee "$out/run.log"
grep -q "tracker_tb: PASS" "$out/run.log"
