#!/usr/bin/env bash
# Project test suite (CI)
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# Accept only a verdict line that the sign-off tool printed
signoff_step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  mkdir -p build/tests
  signoff run -j "$threads" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ "$status" -eq 0 ]
}

# Reference model self-checks
step model python3 model/check_model.py

# Four-state reset check (no control output unknown after reset)
step xcheck-reset scripts/xcheck_reset.sh

# Sign-off function checks at every level
for level in fec_slice fec_seq dunlin_fec; do
  step "signoff-function-$level" signoff_step "function-$level" signoff/$level.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/$level.ci
done

# Partition flow through global placement and the floorplan rules
step flow-fec_slice make gpl-fec_slice NUM_CORES="$threads"
step floorplan-fec_slice make check-floorplan-fec_slice CHECK_STEM=3_3_place_gp NUM_CORES="$threads"
step placed-fec_slice env CHECK_ODB=build/fec_slice/results/asap7/fec_slice/base/3_3_place_gp.odb \
  openroad -exit -no_init scripts/check_placed.tcl

# Constraints and taps before routing
step early-fec_slice signoff_step early-fec_slice signoff/fec_slice.toml \
  --early build/fec_slice/results/asap7/fec_slice/base/3_3_place_gp.odb --out build/signoff/fec_slice.early
step synth-fec_seq make synth-fec_seq NUM_CORES="$threads"
step early-fec_seq signoff_step early-fec_seq signoff/fec_seq.toml \
  --early build/fec_seq/results/asap7/fec_seq/base/1_synth.v --out build/signoff/fec_seq.early
step synth-dunlin_fec make synth-dunlin_fec NUM_CORES="$threads"
step early-dunlin_fec signoff_step early-dunlin_fec signoff/dunlin_fec.toml \
  --early build/dunlin_fec/results/asap7/dunlin_fec/base/1_synth.v --out build/signoff/dunlin_fec.early

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
