#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
# With SIGNOFF_RECORD=1 each level's sign-off renews its figures in
# runs/signoff.csv (--record), as a build that moves them must; the renewed
# file is then committed, and a later make signoff is judged against it.
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
partitions=${SIGNOFF_PARTITIONS:-"fec_slice fec_seq"}
top=${SIGNOFF_TOP:-dunlin_fec}
levels="$partitions $top"
mkdir -p build/signoff_all
summary=build/signoff_all/summary.txt
: > "$summary"
passed=0
opened=0
failed=0
declare -A broken

# Run one step, keep its log and sort the outcome
# A step is open when it passes with items that signoff/pending lists, or when
# one of the own checks fails whose miss stands in signoff/pending under the
# step's name.
step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  echo "== $name: $*"
  local start=$SECONDS
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local outcome=PASS
  if [ "$status" -ne 0 ] && grep -q "^$name[[:space:]]" signoff/pending; then
    echo "== $name: listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | cut -c 1-200)"
    outcome=OPEN
    opened=$((opened + 1))
  elif [ "$status" -ne 0 ]; then
    outcome=FAIL
    failed=$((failed + 1))
  elif grep -Eq '^SIGNOFF OPEN|^floorplan: 0 failed, [1-9][0-9]* open' "$log"; then
    outcome=OPEN
    opened=$((opened + 1))
  else
    passed=$((passed + 1))
  fi
  echo "== $name: $outcome in $((SECONDS - start)) s"
  echo "$outcome $name ($((SECONDS - start)) s)" >> "$summary"
  [ "$outcome" != FAIL ]
}

# Mark a step as not run because an earlier one failed
skip() {
  echo "== $1: not run, $2 failed"
  echo "FAIL $1 (not run, $2 failed)" >> "$summary"
  failed=$((failed + 1))
}

# Print a build that ran in the background, and return its status
replay() {
  cat "build/signoff_all/$1.out"
  return "$(cat "build/signoff_all/$1.status")"
}

# Build the partitions to GDS with their abstracts, side by side (each at the
# pinned thread count), then the top
for level in $partitions; do
  ( start=$SECONDS
    make --no-print-directory abstract-$level NUM_CORES="$threads" > build/signoff_all/build-$level.out 2>&1
    echo $? > build/signoff_all/build-$level.status
    echo "(built in the background in $((SECONDS - start)) s)" >> build/signoff_all/build-$level.out ) &
done
wait
for level in $partitions; do
  step "build-$level" replay "build-$level" || broken[$level]=1
done
blocked=""
for level in $partitions; do
  [ -z "${broken[$level]:-}" ] || blocked="${blocked:+$blocked, }build-$level"
done
if [ -z "$blocked" ]; then
  step "build-$top" make --no-print-directory final-$top NUM_CORES="$threads" || broken[$top]=1
else
  skip "build-$top" "$blocked"
  broken[$top]=1
fi

# Sign off every level in full, the partitions first
for level in $levels; do
  if [ -n "${broken[$level]:-}" ]; then
    skip "signoff-$level" "build-$level"
    continue
  fi
  step "signoff-$level" signoff run -j "$threads" "${record[@]}" signoff/$level.toml --out build/signoff/$level
done

# Late revision of every level, built by ECO from its finished base, signed
# off under its own configuration, with its report of the cells and clock
# nets that it changed
for level in $levels; do
  if [ -n "${broken[$level]:-}" ]; then
    skip "build-${level}_late" "build-$level"
    broken[${level}_late]=1
    continue
  fi
  step "build-${level}_late" make --no-print-directory eco-late-$level NUM_CORES="$threads" || broken[${level}_late]=1
done
for level in $levels; do
  if [ -n "${broken[${level}_late]:-}" ]; then
    skip "signoff-${level}_late" "build-${level}_late"
    skip "late-report-$level" "build-${level}_late"
    continue
  fi
  step "signoff-${level}_late" signoff run -j "$threads" "${record[@]}" signoff/${level}_late.toml --out build/signoff/${level}_late
  step "late-report-$level" make --no-print-directory eco-late-report-$level NUM_CORES="$threads"
done

# Own checks of every level
# The scan shift runs on both revisions of every level, and flat timing on
# both revisions of the top, each on its own netlists and sign-off runs.
for level in $levels; do
  step "$level-scan-shift" scripts/scan_shift.sh "$level"
  step "${level}_late-scan-shift" scripts/scan_shift.sh --revision late "$level"
  step "$level-floorplan" make --no-print-directory check-floorplan-$level NUM_CORES="$threads"
  step "$level-placed" env CHECK_ODB="build/$level/results/asap7/$level/base/6_final.odb" \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/check_placed.tcl
done
step xcheck-reset scripts/xcheck_reset.sh
step slvt openroad -no_init -no_splash -threads "$threads" -exit scripts/check_slvt.tcl
step cells openroad -no_init -no_splash -threads "$threads" -exit scripts/count_cells.tcl
step ir-top make --no-print-directory ir-$top NUM_CORES="$threads"
step ir-drop python3 scripts/check_ir.py
step "$top-flat-timing" python3 scripts/flat_timing.py --top "$top"
step "${top}_late-flat-timing" python3 scripts/flat_timing.py --top "$top" --revision late

# Planted faults of the own layout checks
step planted-faults env NUM_CORES="$threads" FLAT_TOP="$top" tests/signoff_faults/run_faults.sh

# Release bars at every level and revision, with SIGNOFF_RELEASE=1: nothing may
# be open
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  for level in $levels; do
    for config in $level ${level}_late; do
      step "release-$config" signoff run -j "$threads" signoff/$config.toml --release --out build/signoff/${config}_release
    done
  done
fi

echo
cat "$summary"
echo "SIGNOFF ALL: $passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
