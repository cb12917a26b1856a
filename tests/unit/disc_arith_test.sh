#!/usr/bin/env bash
# Discriminator arithmetic blocks unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${UNIT_BUILD:-build/unit}/disc_arith"
mkdir -p "$build"

# Build the products, energy, normalization and first CORDIC step
echo "disc_arith: compiling"
verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module disc_arith_tb -Mdir "$build/obj" \
  rtl/disc_csa_tree.sv rtl/disc_booth_multiply.sv rtl/disc_energy.sv rtl/disc_normalize.sv \
  rtl/disc_cordic_start.sv tests/unit/disc_arith_tb.sv > "$build/compile.log" 2>&1

# Run and require the pass line
echo "disc_arith: running"
"$build/obj/Vdisc_arith_tb" | tee "$build/disc_arith.log"
grep -q '^DISC_ARITH PASS$' "$build/disc_arith.log"
