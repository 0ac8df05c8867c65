#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then the sign-off command and the own checks
set -euo pipefail
cd "$(dirname "$0")/.."

make place
make bank-final bank-views xbar-final xbar-views
make top-final

for level in tlb_bank tlb_xbar gurk_tlb; do
  signoff run "signoff/$level.toml" --out "build/signoff/$level"
done

make checks reset-x
