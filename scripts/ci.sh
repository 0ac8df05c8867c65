#!/usr/bin/env bash
# Checks run on every landing: function at each level, the bank through placement with its
# floorplan targets, and the early constraint checks of every level, the top's on the
# timing views of both placed partitions
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED (log in build/ci/$name.log)"
    tail -30 "build/ci/$name.log"
  fi
}

# signoff's own verdict decides; PARTIAL is the best that --only and --early can give
signoff_check() {
  local name=$1
  shift
  signoff run "$@" --out "build/ci/$name" > "build/ci/$name.log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)' "build/ci/$name.log"
}

# function checks of the three levels run side by side with the flow
pids=()
names=()
for level in tlb_bank tlb_xbar gurk_tlb; do
  signoff_check "function-$level" "signoff/$level.toml" --only lock,design,bench,mutants,coverage -j 3 &
  pids+=($!)
  names+=("function-$level")
done

make ci-flow > build/ci/flow-bank.log 2>&1
record flow-bank $?

make top-synth xbar-synth > build/ci/synth.log 2>&1
record synth $?

# The top's early check judges paths into and out of the partitions, and its
# unconstrained endpoints, only with their timing views
make xbar-place bank-abstract xbar-abstract > build/ci/place-views.log 2>&1
record place-views $?

signoff_check early-tlb_bank signoff/tlb_bank.toml --early build/tlb_bank/place.odb -j 2
record early-tlb_bank $?
signoff_check early-tlb_xbar signoff/tlb_xbar.toml --early build/tlb_xbar/synth.v -j 2
record early-tlb_xbar $?
signoff_check early-gurk_tlb signoff/gurk_tlb.toml --early build/gurk_tlb/synth.v -j 2 \
  -D bank_views=build/tlb_bank/place_views -D xbar_views=build/tlb_xbar/place_views -D tree=_tree
record early-gurk_tlb $?

for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  record "${names[$index]}" $?
done

for name in function-tlb_bank function-tlb_xbar function-gurk_tlb early-tlb_bank early-tlb_xbar early-gurk_tlb; do
  grep -E '^(PASS|FAIL|ERROR|OPEN) ' "build/ci/$name.log" | sed "s/^/$name: /"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
