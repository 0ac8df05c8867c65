#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then the sign-off command and the own checks
set -uo pipefail
cd "$(dirname "$0")/.."

# The partitions to GDS and their routed views, then the top on those views.
# A build that fails stops the run, since nothing after it has a layout.
set -e
make bank-place xbar-place
make bank-final bank-views xbar-final xbar-views
make top-final
set +e

# Sign-off of each level, partitions first, since the top's levels check
# reads their runs; then the own checks. Every one runs, and the run fails
# if any of them failed. SIGNOFF OPEN exits 0, so a level counts as signed
# off only when its log's last line is SIGNOFF PASS.
failed=()
mkdir -p build/signoff
for level in tlb_bank tlb_xbar gurk_tlb; do
  log="build/signoff/$level.log"
  signoff run "signoff/$level.toml" --out "build/signoff/$level" -j 4 2>&1 | tee "$log"
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  if [ "$verdict" != "SIGNOFF PASS" ]; then
    failed+=("signoff $level (${verdict:-no verdict})")
  fi
done
make top-taps || failed+=("top-taps")
make checks || failed+=("checks")
make ir-partitions || failed+=("ir-partitions")
make reset-x || failed+=("reset-x")
make reset-x-netlists || failed+=("reset-x-netlists")

if [ "${#failed[@]}" -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
echo "every level signed off and every own check passed"
