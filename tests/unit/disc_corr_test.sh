#!/usr/bin/env bash
# Discriminator and correlator unit test against the reference model
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${UNIT_BUILD:-build/unit}/disc_corr"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

# Sources of the testbench
sources=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  rtl/sram_2p256x32.sv rtl/clock_gate.sv
  rtl/disc_csa_tree.sv rtl/disc_booth_multiply.sv rtl/disc_lag_product.sv rtl/disc_energy.sv
  rtl/disc_normalize.sv rtl/disc_cordic_start.sv rtl/disc_cordic.sv rtl/disc_slicer.sv rtl/disc.sv
  rtl/corr_popcount.sv rtl/corr_distance.sv rtl/corr.sv tests/unit/disc_corr_tb.sv
)

# Compile at the design's NUM_HYP and at 8 with the kit's functional SRAM model, two-state and four-state
for hyp in 4 8; do
  echo "disc_corr: compiling NUM_HYP=$hyp"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL -GNUM_HYP=$hyp \
    --top-module disc_corr_tb -Mdir "$build/obj_$hyp" "${sources[@]}" > "$build/compile_$hyp.log" 2>&1
  iverilog -g2012 -DFUNCTIONAL -s disc_corr_tb -P disc_corr_tb.NUM_HYP=$hyp -o "$build/disc_corr_tb_$hyp.vvp" \
    "${sources[@]}" 2>&1 | tee -a "$build/compile_$hyp.log"
done

# Run a scenario against its model vectors
run() {
  local hyp=$1 simulator=$2 scenario=$3 frames=$4 seed=$5 bubbles=$6
  local vectors="$build/$scenario-$seed-$hyp"
  local log="$build/$scenario-$seed-$hyp-$simulator.log"
  python3 tests/unit/disc_corr_vectors.py --scenario "$scenario" --frames "$frames" --seed "$seed" --num-hyp "$hyp" \
    --out "$vectors"
  echo "disc_corr: running $scenario on $simulator, NUM_HYP $hyp, seed $seed, $bubbles% bubbles"
  if [ "$simulator" = verilator ]; then
    "$build/obj_$hyp/Vdisc_corr_tb" +frames="$vectors/frames.txt" +visits="$vectors/visits.txt" \
      +seed="$seed" +bubbles="$bubbles" | tee "$log"
  else
    vvp -n "$build/disc_corr_tb_$hyp.vvp" +frames="$vectors/frames.txt" +visits="$vectors/visits.txt" \
      +seed="$seed" +bubbles="$bubbles" | tee "$log"
  fi
  grep -q '^DISC_CORR PASS$' "$log"
}

for hyp in 4 8; do
  run $hyp verilator packets 300 1 11
  run $hyp verilator random 120 2 11
  run $hyp verilator random 60 3 0
  run $hyp verilator random 60 4 60
  run $hyp icarus random 30 5 11
done
echo "disc_corr: all scenarios passed"
