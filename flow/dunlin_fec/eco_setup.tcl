# Top ECO: slew, capacitance and setup at the slow corner

source $::env(FLOW_COMMON)/eco_util.tcl
source $::env(FLOW_COMMON)/clock_util.tcl
source [file join [file dirname [info script]] repeater_util.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]

eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "after routing"

# An incremental global route, started at once and ended after legalization,
# keeps the global router's database callback in step with repair: without it
# the first resize of the eighth round of run top_route_15c stopped OpenROAD
# on signal 11 in grt::GlobalRouter::addDirtyNet (from dbInst::swapMaster),
# as the late revision's repair did (run top_late_13a)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Free the filler sites, which the hold round fills again
remove_fillers
set before [eco_snapshot]

# Bring the buffers of each scan_out chain back beside its pin
# Scan stitching after global placement ends each chain on a flop near its
# pin, but the port's buffer stays where global placement had put it, between
# S3 and the pin, and repair then strings repeaters out to it: in run
# top_route_7 every scan_out ran about 200 um east and back, and scan_out[1]
# read -56 ps on the global route. A buffer of the chain from the flop to the
# port that stands farther from the pin than the flop does is moved to the
# pin, and legalized and rerouted with the round's other changes.
proc port_detours {pattern} {
  set block [ord::get_db_block]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set buffers {}
    set net [$bterm getNet]
    set source ""
    while {$source eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[string match BUF* [[$driver getMaster] getName]]} {
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
      } else {
        set source $driver
      }
    }
    if {$source eq ""} continue
    lassign [$source getLocation] x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    foreach buffer $buffers {
      lassign [$buffer getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        set core [$block getCoreArea]
        $buffer setLocation [expr {max($pin_x, [$core xMin])}] [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
        lappend moved [$buffer getName]
      }
    }
  }
  return $moved
}
set detours [port_detours scan_out*]
foreach name $detours {
  dict unset before $name
}
utl::info FLW 926 "[llength $detours] scan_out buffers moved to their pins: $detours"

# Hand edits for one database (eco_edits.tcl), in the run's first round
set edits [eco_env ECO_EDITS ""]
if {$edits ne "" && [eco_env ECO_ROUND 0] == [eco_env ECO_FIRST_ROUND 1]} {
  if {[info procs eco_edits_$edits] eq ""} {
    utl::error FLW 969 "ECO_EDITS: no procedure eco_edits_$edits in eco_edits.tcl"
  }
  eco_edits_$edits
}

# Keep every register within reach of its leaf clock buffer
# The leaf split after the tree cuts a leaf into groups by count, and a group
# can keep one register far from the rest: in run top_route_9c a FIFO leaf
# buffer drove four registers beside it and one 65 um away, at 79.6 ps of
# clock slew at TT (the bar is 60).
set clock_nets [clock_sinks_in_reach $::env(CLOCK_SINK_REACH)]
utl::info FLW 964 "[llength $clock_nets] leaf clock nets changed by CLOCK_SINK_REACH"

# Hold the clock trunks apart from their neighbours
# The south band's trunk (about 195 um over the slices, 3.7 kOhm) had no rule
# of its own: as the nets beside it were routed again in an ECO round its
# capacitance fell from 51.3 to 40.5 fF, its tap came 30 ps earlier, and the
# registers at ports went from 38.7 to 60.5 ps off the mean arrival at SS
# (run top_route_13b). Each trunk net without the rule gets it here and is
# routed again; the last round's clock balance (eco_clock.tcl) then reads
# the new wires.
set trunks [clock_trunk_ndr]
utl::info FLW 968 "[llength $trunks] clock trunk nets given the rule $::env(CLOCK_TRUNK_NDR): $trunks"

# Repeaters at band sites on long nets near the slew or setup limit, and
# those without a path on rows routed again, on the layers that their
# resistance calls for (ECO_GLOBAL_ROUTE_ARGS)
set_dont_use $::env(DONT_USE_CELLS)
lassign [band_repeaters] repeaters unplanned

# Crossings without a repeater site whose M7 column at the partition's edge is
# full move, driver and load buffer, to a column with room
# (crossing_columns in repeater_util.tcl); they are legalized and their nets
# routed again with the round's other changes
set crossings [crossing_columns $unplanned]
# and keep double spacing to the wires beside them (crossing_ndr)
crossing_ndr $unplanned

# Repair slew and capacitance, then setup
# The routed long nets of the bands carry more wire than the estimates that
# the repairs before routing used, so both limits and setup are repaired again
# on the extracted wires.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/parasitics.tcl
# The nets to be routed again keep their old wires' parasitics until then,
# so repair leaves them alone
if {[llength $unplanned]} {
  set_dont_touch [get_nets $unplanned]
}
repair_design -slew_margin 10 -cap_margin 10
eco_slack "after slew and capacitance repair"
# Buffer removal stays off: it estimates the unbuffered net from the global
# router, which holds no routes in this session, and OpenROAD stopped on
# signal 11 in grt::GlobalRouter::getPinGridPositions from UnbufferMove in the
# first attempt at the eighth round of run top_route_15c.
# Pin swaps stay off too: a net whose pins repair_timing swaps loses its
# extracted wire capacitance in the session (0.57 fF to none on a net of the
# sequencer, run swap_check), so the swap is timed with almost no wire, and
# the route after it gave back 50 to 80 ps at the same row registers in every
# round of the second clean build (run record *Release build*)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent $::env(ECO_SETUP_BUFFER_PERCENT) \
  -skip_buffer_removal -skip_pin_swap -verbose
eco_slack "after setup repair"

# Repair hold at the slow corner too
# The fast corner's round leaves a path that is short only at SS untouched:
# the pass-through's two stages missed hold by 7.9 ps there (run top_route_7).
repair_timing -hold -hold_margin $::env(ECO_SLOW_HOLD_MARGIN) -max_buffer_percent 5 -verbose
eco_slack "after hold repair at the slow corner"
if {[llength $unplanned]} {
  unset_dont_touch [get_nets $unplanned]
}
pull_in_repeaters $before
eco_slack "after the repeaters off the rows were moved to their drivers"

# Place the new and resized cells, and free their nets and those at the
# router's last violations
set stubborn [eco_drc_nets [eco_env ECO_DRC_IN $::env(REPORTS_DIR)/5_route_drc.rpt]]
utl::info FLW 925 "[llength $stubborn] nets at the router's last violations"
foreach name $crossings {
  dict unset before $name
}
eco_legalize $before [concat $stubborn $clock_nets $trunks $unplanned]
global_route -end_incremental
write_db $::env(ECO_OUT)
