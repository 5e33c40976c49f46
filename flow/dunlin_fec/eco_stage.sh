#!/bin/bash
# ECO stage of the top: rounds of repair on the routed database
#
# Called by make (level-eco in config.mk) with the flow's variables in the
# environment. Each step runs in an OpenROAD session of one corner, on
# parasitics extracted afresh from the round's input:
#   0  clock balance on the routed wires (first and last rounds, eco_clock.tcl)
#   1  extraction at SS (eco_extract.tcl)
#   2  band repeaters, slew, capacitance, setup and hold at SS (eco_setup.tcl)
#   3  hold at FF, legalization and routing (eco_hold.tcl), and the route again
#      in a fresh session after a pin without access point (eco_reroute.tcl)
# and after the last round an extraction and a look at SS and FF.
# ECO_FIRST_ROUND > 1 starts from the result and router report of the round
# before it, which an earlier run left in ECO_DIR.
# A stage that was stopped resumes after its last finished round: each round
# leaves a marker (roundN.done), and ECO_DIR/input.md5 holds the checksum of
# the routed database that round 1 started from. A new routed database starts
# again from round 1. Within the round that was stopped, each session that
# finished left a marker too (ECO_DIR/<log stem>.done) and is not run again:
# the sessions are deterministic at a fixed thread count, so the round's
# result is the same, and a stop during a round's route costs that route
# alone, not the round's hour of repair before it.
set -euo pipefail

slow() { ECO_CORNER=SS ECO_LIBS="$SLOW_LIB_FILES" "$@"; }
fast() { ECO_CORNER=FF ECO_LIBS="$FAST_LIB_FILES" "$@"; }
step() {  # step LOG_STEM SCRIPT: one OpenROAD session, logged
  local stem=$1 script=$2
  $OPENROAD_CMD "$script" 2>&1 | tee "$LOG_DIR/$stem.log"
}
once() {  # once LOG_STEM SCRIPT: a step of a round, skipped if it finished before
  local stem=$1
  if [ -f "$ECO_DIR/$stem.done" ]; then
    echo "eco_stage: $stem finished in the stopped run of this round, kept"
    return
  fi
  step "$@"
  touch "$ECO_DIR/$stem.done"
}

first=${ECO_FIRST_ROUND:-1}
resumed=0
if [ "$first" = 1 ]; then
  input=$(md5sum < "$RESULTS_DIR/5_route.odb" | cut -d' ' -f1)
  if [ "$(cat "$ECO_DIR/input.md5" 2>/dev/null)" = "$input" ]; then
    while [ -f "$ECO_DIR/round$first.done" ] && [ "$first" -le "$ECO_ROUNDS" ]; do
      first=$((first + 1))
    done
    [ "$first" = 1 ] || echo "eco_stage: rounds 1 to $((first - 1)) finished on this routed database, resuming at round $first"
    resumed=$first
  else
    rm -f "$ECO_DIR"/round*.done "$ECO_DIR"/5_4_eco_*.done
    echo "$input" > "$ECO_DIR/input.md5"
  fi
fi
if [ "$first" -gt 1 ]; then
  odb=$ECO_DIR/round$((first - 1)).odb
  drc=$ECO_DIR/round$((first - 1))_drc.rpt
else
  odb=$RESULTS_DIR/5_route.odb
  drc=$REPORTS_DIR/5_route_drc.rpt
fi
[ -f "$odb" ] || { echo "eco_stage: no input database $odb" >&2; exit 1; }

for round in $(seq "$first" "$ECO_ROUNDS"); do
  at=$ECO_DIR/round$round
  for later in $(seq "$round" "$ECO_ROUNDS"); do
    rm -f "$ECO_DIR/round$later.done"
    [ "$later" = "$resumed" ] || rm -f "$ECO_DIR"/5_4_eco_${later}_*.done
  done
  [ "$round" = "$resumed" ] || rm -f "$at.odb" "$at"_retry*.odb
  ECO_ODB=$odb ECO_SPEF=$at.spef slow once 5_4_eco_${round}_1_extract "$COMMON_DIR/eco_extract.tcl"
  if [ "$round" = 1 ] || [ "$round" = "$ECO_ROUNDS" ]; then
    ECO_ODB=$odb ECO_SPEF=$at.spef ECO_OUT=${at}_clock.odb slow once 5_4_eco_${round}_0_clock "$LEVEL_DIR/eco_clock.tcl"
    odb=${at}_clock.odb
  fi
  ECO_ODB=$odb ECO_SPEF=$at.spef ECO_DRC_IN=$drc ECO_OUT=${at}_setup.odb ECO_ROUND=$round ECO_FIRST_ROUND=$first \
    slow once 5_4_eco_${round}_2_setup "$LEVEL_DIR/eco_setup.tcl"
  ECO_ODB=${at}_setup.odb ECO_SPEF=$at.spef ECO_DRC_IN=$drc ECO_DRC_OUT=${at}_drc.rpt ECO_ROUND=$round \
    ECO_LOG=$LOG_DIR/5_4_eco_${round}_3_hold.log ECO_OUT=$at.odb ECO_RETRY_OUT=${at}_retry1.odb \
    fast once 5_4_eco_${round}_3_hold "$COMMON_DIR/eco_hold.tcl"
  attempt=1
  while [ ! -f "$at.odb" ]; do
    if [ ! -f "${at}_retry$attempt.odb" ] || [ "$attempt" -gt "$ECO_ACCESS_RETRIES" ]; then
      echo "eco_stage: round $round ended without a routed database" >&2
      exit 1
    fi
    ECO_ODB=${at}_retry$attempt.odb ECO_DRC_OUT=${at}_drc.rpt ECO_LOG=$LOG_DIR/5_4_eco_${round}_3_reroute$attempt.log \
      ECO_OUT=$at.odb ECO_RETRY_OUT=${at}_retry$((attempt + 1)).odb \
      fast once 5_4_eco_${round}_3_reroute$attempt "$COMMON_DIR/eco_reroute.tcl"
    attempt=$((attempt + 1))
  done
  odb=$at.odb
  drc=${at}_drc.rpt
  touch "$at.done"
done

ECO_ODB=$odb ECO_SPEF=$ECO_DIR/eco.spef slow step 5_4_eco_4_extract "$COMMON_DIR/eco_extract.tcl"
ECO_ODB=$odb ECO_SPEF=$ECO_DIR/eco.spef slow step 5_4_eco_5_check_slow "$COMMON_DIR/eco_check.tcl"
ECO_ODB=$odb ECO_SPEF=$ECO_DIR/eco.spef fast step 5_4_eco_6_check_fast "$COMMON_DIR/eco_check.tcl"
cp "$odb" "$RESULTS_DIR/5_4_eco.odb"
