#!/usr/bin/env bash
# Bad change files against the ECO script

set -uo pipefail
cd "$(dirname "$0")/.."

base=${1:-build/flow}
patched=${2:-build/eco/flow}
scratch=build/eco/faults
export FLOW_DIR=flow DESIGN=savona_rx THREADS=${THREADS:-8} CONSTRAINTS_DIR=constraints
passed=0
failed=0

# Run the ECO script on one case and expect it to stop with its message
expect_stop() {
  local name=$1 change=$2 from=$3 says=$4
  mkdir -p "$scratch/$name/reports"
  echo "eco_faults: $name: $change on $from"
  BUILD=$scratch/$name BASE_BUILD=$from ECO_FILE=$change openroad -no_init -exit flow/spare_eco.tcl \
    > "$scratch/$name/spare_eco.log" 2>&1
  local status=$?
  local message
  message=$(grep -m1 "spare_eco: FAIL" "$scratch/$name/spare_eco.log")
  if [ $status -ne 0 ] && [[ "$message" == *"$says"* ]]; then
    echo "PASS  $name: $message"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, expected a stop with '$says', got '${message:-no message}'"
    failed=$((failed + 1))
  fi
}

for file in "$base/6_final.odb" "$patched/6_final.odb"; do
  if [ ! -f "$file" ]; then
    echo "eco_faults: $file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

expect_stop missing_spare tests/cases/eco_faults/missing_spare.eco "$base" "is missing from the base"
expect_stop wrong_cell tests/cases/eco_faults/wrong_cell.eco "$base" "is a sg13g2_inv_1, not a sg13g2_nand2_1"
expect_stop far_spare tests/cases/eco_faults/far_spare.eco "$base" "beyond 200.0 um"
expect_stop used_spare eco/loss_flag.eco "$patched" "is already used"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
