#!/usr/bin/env bash
# Planted faults of the project's own layout checks
set -uo pipefail
cd "$(dirname "$0")/../.."

runs=${SIGNOFF_DIR:-build/signoff}
flat_top=${FLAT_TOP:-dunlin_fec}
threads=${NUM_CORES:-2}
out=build/signoff_faults
faults=tests/signoff_faults
seen=0
missed=0
rm -rf "$out"
mkdir -p "$out"

# Run a check on its fault and expect it to fail with a given line
expect_failure() {
  local name=$1
  local says=$2
  shift 2
  echo "== fault $name: $*"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$says" "$out/$name.log"; then
    echo "== fault $name: seen to fail ($(grep -m 1 -- "$says" "$out/$name.log"))"
    seen=$((seen + 1))
  else
    echo "== fault $name: NOT seen to fail (exit $status, see $out/$name.log)"
    missed=$((missed + 1))
  fi
}

# Copy the sign-off runs, with links to every level but the faulty one
fault_runs() {
  local name=$1
  local level=$2
  mkdir -p "$out/$name/$level"
  for other in fec_slice fec_seq dunlin_fec; do
    [ "$other" = "$level" ] || ln -sfn "$PWD/$runs/$other" "$out/$name/$other"
  done
}

# Make a faulty copy of a database; a fault that cannot be made counts as missed
patch_db() {
  local script=$1
  local source=$2
  local target=$3
  mkdir -p "$(dirname "$target")"
  FAULT_SOURCE=$source FAULT_TARGET=$target timeout 900 \
    openroad -no_init -no_splash -threads "$threads" -exit "$faults/$script" > "$target.log" 2>&1 &&
    grep '^fault:' "$target.log"
}

openroad=(timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit)

# Check a faulty copy of a placed database
# The check runs through the level's flow settings, with its logs kept here.
floorplan_fault() {
  local name=$1
  local script=$2
  local level=$3
  local base=$4
  local says=$5
  mkdir -p "$out/$name"
  ln -sfn "$PWD/$base/2_floorplan.odb" "$out/$name/2_floorplan.odb"
  if patch_db "$script" "$base/3_place.odb" "$out/$name/3_place.odb"; then
    expect_failure "$name" "$says" make --no-print-directory check-floorplan-$level BUILD_DIR="$PWD/$out/work" \
      CHECK_ODB="$PWD/$out/$name/3_place.odb" NUM_CORES="$threads"
  else
    echo "== fault $name: could not be made from $base/3_place.odb"
    missed=$((missed + 1))
  fi
}

# Floorplan: mem_word[0] of the sequencer on the north edge
seq_base=build/fec_seq/results/asap7/fec_seq/base
floorplan_fault floorplan-pin move_pin.tcl fec_seq "$seq_base" \
  "FAIL 256 pins mem_word\* bits 0 to 255 on the west edge"

# Floorplan: a row in a copy of signoff/pending for a rule that the sequencer meets
mkdir -p "$out/floorplan-pending"
cp signoff/pending "$out/floorplan-pending/pending"
echo "fec_seq-starting-utilization  planted row" >> "$out/floorplan-pending/pending"
expect_failure floorplan-pending "but signoff/pending still lists fec_seq-starting-utilization" \
  env PENDING_FILE="$PWD/$out/floorplan-pending/pending" make --no-print-directory check-floorplan-fec_seq \
  BUILD_DIR="$PWD/$out/work" CHECK_ODB="$PWD/$seq_base/3_place.odb" NUM_CORES="$threads"

# Floorplan: a wide channel and a square outline at the top
top_base=${TOP_PLACED_DIR:-build/dunlin_fec/results/asap7/dunlin_fec/base}
floorplan_fault floorplan-channel widen_channel.tcl dunlin_fec "$top_base" "FAIL channel u_slice2 to u_slice3"
floorplan_fault floorplan-outline stretch_die.tcl dunlin_fec "$top_base" "FAIL outline"

# SLVT: a third of the sequencer's cells swapped to SLVT
if patch_db swap_slvt.tcl "$runs/fec_seq/layout/final.odb" "$out/slvt/fec_seq/layout/final.odb"; then
  expect_failure slvt "slvt: FAIL fec_seq: SLVT" \
    env SIGNOFF_DIR="$out/slvt" LEVELS=fec_seq "${openroad[@]}" scripts/check_slvt.tcl
else
  echo "== fault slvt: could not be made from $runs/fec_seq/layout/final.odb"
  missed=$((missed + 1))
fi

# Cells: a slice layout that lost three quarters of its cells
fault_runs cells fec_slice
if patch_db drop_cells.tcl "$runs/fec_slice/layout/final.odb" "$out/cells/fec_slice/layout/final.odb"; then
  expect_failure cells "cells: FAIL [0-9]* cells as placed" \
    env SIGNOFF_DIR="$out/cells" "${openroad[@]}" scripts/count_cells.tcl
else
  echo "== fault cells: could not be made from $runs/fec_slice/layout/final.odb"
  missed=$((missed + 1))
fi

# IR drop: the slice's VDD drop at 2.6% in a copy of its report
fault_runs ir fec_slice
if python3 "$faults/raise_drop.py" "$runs/fec_slice/report.json" "$out/ir/fec_slice/report.json"; then
  expect_failure ir "ir: FAIL VDD" env SIGNOFF_DIR="$out/ir" python3 scripts/check_ir.py
else
  echo "== fault ir: could not be made from $runs/fec_slice/report.json"
  missed=$((missed + 1))
fi

# Top IR drop: no M6 straps over the slices' north half in a copy of the routed top
top_final=${TOP_FINAL_DIR:-build/dunlin_fec/results/asap7/dunlin_fec/base}
if patch_db cut_straps.tcl "$top_final/6_final.odb" "$out/ir-top/6_final.odb"; then
  expect_failure ir-top "top IR: FAIL VDD" env IR_ODB="$out/ir-top/6_final.odb" IR_SPEF="$top_final/6_final.spef" \
    IR_SDC="$top_final/6_final.sdc" IR_POWER="$runs" IR_DIR="$out/ir-top" "${openroad[@]}" scripts/top_ir.tcl
else
  echo "== fault ir-top: could not be made from $top_final/6_final.odb"
  missed=$((missed + 1))
fi

# Top IR drop: the sequencer's power figure missing from a copy of its report
fault_runs ir-power fec_seq
if python3 "$faults/drop_power.py" "$runs/fec_seq/report.json" "$out/ir-power/fec_seq/report.json"; then
  expect_failure ir-power "top IR: FAIL no figure power_mw of fec_seq" env IR_POWER="$out/ir-power" \
    IR_DIR="$out/ir-power" "${openroad[@]}" scripts/top_ir.tcl
else
  echo "== fault ir-power: could not be made from $runs/fec_seq/report.json"
  missed=$((missed + 1))
fi

# Flat timing: the sequencer's layout netlist with every LVT cell swapped to RVT
fault_runs flat fec_seq
mkdir -p "$out/flat/fec_seq/layout"
ln -sfn "$PWD/$runs/fec_seq/parasitics" "$out/flat/fec_seq/parasitics"
ln -sfn "$PWD/$runs/fec_seq/report.json" "$out/flat/fec_seq/report.json"
if sed 's/_ASAP7_75t_L /_ASAP7_75t_R /' "$runs/fec_seq/layout/final.v" > "$out/flat/fec_seq/layout/final.v"; then
  expect_failure flat "flat: FAIL setup" python3 scripts/flat_timing.py --top "$flat_top" \
    --signoff "$out/flat" --corners SS --modes func --out "$out/flat_timing"
else
  echo "== fault flat: could not be made from $runs/fec_seq/layout/final.v"
  missed=$((missed + 1))
fi

# Flat timing of the late revision: the base's sign-off runs in place of the late ones
mkdir -p "$out/flat-late"
for level in fec_slice fec_seq dunlin_fec; do
  ln -sfn "$PWD/$runs/$level" "$out/flat-late/${level}_late"
done
expect_failure flat-late "is a run of configuration" python3 scripts/flat_timing.py --top "$flat_top" \
  --revision late --signoff "$out/flat-late" --corners SS --modes func --out "$out/flat_timing_late"

echo "$seen faults seen to fail, $missed not"
[ "$missed" -eq 0 ]
