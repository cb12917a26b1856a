#!/bin/sh
# Build and run the register file unit testbench at three sizes
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
for hyp in 4 8 12; do
  out="$root/${UNIT_BUILD:-build/rtl_ctl}/cfg_$hyp"
  mkdir -p "$out"
  echo "cfg_test: building NUM_HYP=$hyp in $out"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GNUM_HYP=$hyp \
    --top-module cfg_tb -Mdir "$out" -o cfg_tb \
    "$root/tests/unit/cfg_tb.sv" \
    "$root/rtl/cfg_regs.sv" "$root/rtl/clock_gate.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }
  echo "cfg_test: running NUM_HYP=$hyp"
  "$out/cfg_tb" | tee "$out/run.log"
  grep -q "cfg_tb: PASS" "$out/run.log"
done
