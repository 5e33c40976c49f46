#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_CORES:-8}
# The top's build, its late revision and their sign-off alone run at
# SIGNOFF_TOP_THREADS (NUM_CORES unless set): the partitions, whose recorded
# figures come from builds at NUM_CORES, build side by side before the top, and
# the top's routes have the machine to themselves.
top_threads=${SIGNOFF_TOP_THREADS:-$threads}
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

# Print a step that ran in the background, and return its status
replay() {
  cat "build/signoff_all/$1.out"
  return "$(cat "build/signoff_all/$1.status")"
}

# Run a step in the background's chain: its output and status are kept for
# replay, and it returns its status
background() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/signoff_all/$name.out" 2>&1
  local status=$?
  echo "(ran in the background in $((SECONDS - start)) s)" >> "build/signoff_all/$name.out"
  echo "$status" > "build/signoff_all/$name.status"
  return "$status"
}

# Mark a step of the background's chain as not run, for the replay
background_skip() {
  echo "$2" > "build/signoff_all/$1.skipped"
  rm -f "build/signoff_all/$1.status"
}

# Sort the outcomes of a background chain's steps, in their order
collect() {
  local name
  for name in "$@"; do
    if [ -f "build/signoff_all/$name.skipped" ]; then
      skip "$name" "$(cat "build/signoff_all/$name.skipped")"
    elif [ -f "build/signoff_all/$name.status" ]; then
      step "$name" replay "$name"
    else
      skip "$name" "its background chain, which left no status"
    fi
  done
}

rm -f build/signoff_all/*.status build/signoff_all/*.skipped build/signoff_all/*.out

# Build the partitions to GDS with their abstracts, side by side (each at the
# pinned thread count), then the top
for level in $partitions; do
  ( background "build-$level" make --no-print-directory abstract-$level NUM_CORES="$threads" ) &
done
wait
collect $(for level in $partitions; do echo "build-$level"; done)
for level in $partitions; do
  [ "$(cat "build/signoff_all/build-$level.status")" = 0 ] || broken[$level]=1
done

# Each partition's sign-off, late revision, the revision's sign-off and
# report, scan shift of both revisions and layout checks run in a chain of
# their own beside the top's build, at SIGNOFF_SIDE_THREADS threads, the
# partitions side by side: the top's build has the other cores. Neither chain
# writes what the top's build reads (the partitions' base abstracts and
# netlists), and the top's late revision waits for both.
side=${SIGNOFF_SIDE_THREADS:-4}
partition_steps() {
  local level=$1
  echo "signoff-$level build-${level}_late signoff-${level}_late late-report-$level"
  echo "$level-scan-shift ${level}_late-scan-shift $level-floorplan $level-placed"
}
partition_chain() {
  local level=$1
  if [ -n "${broken[$level]:-}" ]; then
    for name in $(partition_steps "$level"); do
      background_skip "$name" "build-$level"
    done
    return
  fi
  background "signoff-$level" signoff run -j "$side" "${record[@]}" signoff/$level.toml --out build/signoff/$level
  if background "build-${level}_late" make --no-print-directory eco-late-$level NUM_CORES="$side"; then
    background "signoff-${level}_late" signoff run -j "$side" "${record[@]}" signoff/${level}_late.toml \
      --out build/signoff/${level}_late
    background "late-report-$level" make --no-print-directory eco-late-report-$level NUM_CORES="$side"
  else
    background_skip "signoff-${level}_late" "build-${level}_late"
    background_skip "late-report-$level" "build-${level}_late"
  fi
  background "$level-scan-shift" scripts/scan_shift.sh "$level"
  if [ "$(cat "build/signoff_all/build-${level}_late.status" 2>/dev/null)" = 0 ]; then
    background "${level}_late-scan-shift" scripts/scan_shift.sh --revision late "$level"
  else
    background_skip "${level}_late-scan-shift" "build-${level}_late"
  fi
  background "$level-floorplan" make --no-print-directory check-floorplan-$level NUM_CORES="$side"
  background "$level-placed" env CHECK_ODB="build/$level/results/asap7/$level/base/6_final.odb" \
    openroad -no_init -no_splash -threads "$side" -exit scripts/check_placed.tcl
}
for level in $partitions; do
  partition_chain "$level" &
done

blocked=""
for level in $partitions; do
  [ -z "${broken[$level]:-}" ] || blocked="${blocked:+$blocked, }build-$level"
done
if [ -z "$blocked" ]; then
  step "build-$top" make --no-print-directory final-$top NUM_CORES="$top_threads" || broken[$top]=1
else
  skip "build-$top" "$blocked"
  broken[$top]=1
fi
wait
for level in $partitions; do
  collect $(partition_steps "$level")
  [ "$(cat "build/signoff_all/build-${level}_late.status" 2>/dev/null)" = 0 ] || broken[${level}_late]=1
done

# The top's sign-off and its base's own checks beside its late revision's
# build, which takes its finished base and the partitions' late revisions; the
# steps beside the build run at SIGNOFF_SIDE_THREADS threads
late_blocked=""
for level in $partitions; do
  [ -z "${broken[${level}_late]:-}" ] || late_blocked="${late_blocked:+$late_blocked, }build-${level}_late"
done
if [ -n "${broken[$top]:-}" ]; then
  skip "signoff-$top" "build-$top"
  background_skip "build-${top}_late" "build-$top"
elif [ -n "$late_blocked" ]; then
  step "signoff-$top" signoff run -j "$top_threads" "${record[@]}" signoff/$top.toml --out build/signoff/$top
  background_skip "build-${top}_late" "$late_blocked"
else
  ( background "build-${top}_late" make --no-print-directory eco-late-$top NUM_CORES="$top_threads" ) &
  step "signoff-$top" signoff run -j "$side" "${record[@]}" signoff/$top.toml --out build/signoff/$top
fi

# Own checks of the top's base
# The scan shift runs on both revisions of every level, and flat timing on
# both revisions of the top, each on its own netlists and sign-off runs.
step "$top-scan-shift" scripts/scan_shift.sh "$top"
step "$top-floorplan" make --no-print-directory check-floorplan-$top NUM_CORES="$side"
step "$top-placed" env CHECK_ODB="build/$top/results/asap7/$top/base/6_final.odb" \
  openroad -no_init -no_splash -threads "$side" -exit scripts/check_placed.tcl
step xcheck-reset scripts/xcheck_reset.sh
step slvt openroad -no_init -no_splash -threads "$side" -exit scripts/check_slvt.tcl
step cells openroad -no_init -no_splash -threads "$side" -exit scripts/count_cells.tcl
step ir-top make --no-print-directory ir-$top NUM_CORES="$side"
step ir-drop python3 scripts/check_ir.py
step "$top-flat-timing" python3 scripts/flat_timing.py --top "$top"

# The top's late revision: its sign-off, flat timing, scan shift and report
wait
collect "build-${top}_late"
[ "$(cat "build/signoff_all/build-${top}_late.status" 2>/dev/null)" = 0 ] || broken[${top}_late]=1
if [ -n "${broken[${top}_late]:-}" ]; then
  skip "signoff-${top}_late" "build-${top}_late"
  skip "${top}_late-flat-timing" "build-${top}_late"
  skip "${top}_late-scan-shift" "build-${top}_late"
  skip "late-report-$top" "build-${top}_late"
else
  step "signoff-${top}_late" signoff run -j "$top_threads" "${record[@]}" signoff/${top}_late.toml --out build/signoff/${top}_late
  step "${top}_late-flat-timing" python3 scripts/flat_timing.py --top "$top" --revision late
  step "${top}_late-scan-shift" scripts/scan_shift.sh --revision late "$top"
  step "late-report-$top" make --no-print-directory eco-late-report-$top NUM_CORES="$top_threads"
fi

# Hand-off views of both revisions of the top, from their finished databases
if [ -n "${broken[$top]:-}" ]; then
  skip "handoff-$top" "build-$top"
else
  step "handoff-$top" make --no-print-directory handoff-$top NUM_CORES="$top_threads"
fi
if [ -n "${broken[${top}_late]:-}" ]; then
  skip "handoff-${top}_late" "build-${top}_late"
else
  step "handoff-${top}_late" make --no-print-directory handoff-$top REVISION=late NUM_CORES="$top_threads"
fi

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
