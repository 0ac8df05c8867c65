#!/usr/bin/env bash
# Checks run on every landing: function, early constraints, and the bank through global placement
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

# signoff's verdict line decides; PARTIAL is the best that --only and --early can give
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|PASS|OPEN)' "$out.log"
}

mkdir -p build/ci

# function: lock, design, bench and mutants at each level
for level in tlb_bank tlb_xbar gurk_tlb; do
  step "function-$level" signoff_step build/ci/$level-function signoff/$level.toml --only lock,design,bench,mutants
done

# bank through global placement, then the floorplan targets
step "flow-bank" make ci-flow
step "floorplan-bank" make check-floorplan-bank

# early constraint checks: the placed bank, the synthesized crossbar partition and top
step "early-tlb_bank" signoff_step build/ci/tlb_bank-early signoff/tlb_bank.toml --early build/tlb_bank/3_3_place_gp.odb
step "early-tlb_xbar" signoff_step build/ci/tlb_xbar-early signoff/tlb_xbar.toml --early build/tlb_xbar/synth.v
step "early-gurk_tlb" signoff_step build/ci/gurk_tlb-early signoff/gurk_tlb.toml --early build/gurk_tlb/synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
