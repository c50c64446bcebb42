#!/usr/bin/env bash
# each step passes or fails on its exit code; the last line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
    tail -n 4 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    echo "--- $name FAILED ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
  fi
}

step lock signoff lock
step model python3 model/test_model.py
step basis_rom python3 model/gen_basis_rom.py --check
step function signoff run signoff/majorca_spe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function
step reset_x bash scripts/check_reset_x.sh
step selftest make check-selftest
step flow make ci-flow GPLACE_TIMING_DRIVEN=0
step early signoff run signoff/majorca_spe.toml --early build/flow/spares/majorca_spe.odb --out build/ci/early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
