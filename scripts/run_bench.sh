#!/usr/bin/env bash
# Build and run the savona_rx testbench with Verilator

set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench
threads=${BENCH_THREADS:-2}
period_ns=6.944
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
all_tests="workload packets reset_core reset_adc reset_ring ring_nodes backpressure dc_offset gap_mask offset_interferer"

# Pick the RTL files: the design's JSON when there is one, else rtl/*.sv
if [ -n "${RTL_FILES:-}" ]; then
  rtl=$RTL_FILES
else
  design=$(sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/savona_rx.toml 2>/dev/null || true)
  if [ -n "$design" ] && [ -f "$design" ]; then
    rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
  else
    rtl=$(ls rtl/*.sv)
  fi
fi
models="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Build
echo "building the bench in $build"
mkdir -p "$build"
rm -rf "$build/obj" "$build"/run.*.log
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" \
  --cc --main --exe --prefix Vbench --top-module savona_rx_tb -o bench \
  --x-initial unique --x-assign unique --output-groups $threads \
  -Irtl -I. $models $rtl tb/savona_rx_tb.sv > "$build/build.log" 2>&1 || {
  grep -m5 '%Error' "$build/build.log"
  echo "build failed; see $build/build.log"
  exit 1
}
make -s -C "$build/obj" -f Vbench.mk -j $threads OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 || {
  tail -20 "$build/compile.log"
  echo "compile failed; see $build/compile.log"
  exit 1
}

# Run each test, two at a time
tests=${*:-$all_tests}
run_one() {
  local name=$1
  local log=build/bench/run.$name.log
  prlimit --stack=1000000000 build/bench/obj/bench +verilator+seed+1 "+test=$name" "+period_ns=6.944" > "$log" 2>&1 || true
  local cpu
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  local last
  last=$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    echo "PASS $name (cpu ${cpu:-?} s) $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $name (cpu ${cpu:-?} s): $(grep -m1 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' "$log" || echo "$last")"
  fi
}
export -f run_one
echo "running: $tests"
printf '%s\n' $tests | xargs -P $threads -I{} bash -c 'run_one {}' | tee "$build/summary.txt"
passed=$(grep -c '^PASS' "$build/summary.txt" || true)
failed=$(grep -c '^FAIL' "$build/summary.txt" || true)
total=$(sed -n 's/.*(cpu \([0-9.]*\) s).*/\1/p' "$build/summary.txt" | awk '{sum += $1} END {printf "%.1f", sum}')
echo "simulation time of all runs: $total s (sign-off aims at 40 s)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
