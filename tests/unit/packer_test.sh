#!/bin/sh
# Build and run the packer unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/rtl_ctl/packer"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$out"
echo "packer_test: building in $out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module packer_tb -Mdir "$out" -o packer_tb \
  "$root/tests/unit/packer_tb.sv" \
  "$root/rtl/packer.sv" "$root/rtl/sram_2p256x32.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}
echo "packer_test: running"
"$out/packer_tb" | tee "$out/run.log"
grep -q "packer_tb: PASS" "$out/run.log"
