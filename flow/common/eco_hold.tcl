# ECO: hold margin at the fast corner, and routing

source [file join [file dirname [info script]] eco_util.tcl]

# Read the level at the fast corner alone, as sign-off times it
# The parasitics are those of the routed level before the first round.
eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "before hold repair"
set before [eco_snapshot]

# Paths launched in a partition read hold worse in flat timing than on the
# partition's timing view: -3.3 ps flat against +4.0 ps on the view at FF for
# u_output.check[403] (run top_route_9d). A level with partitions gives their
# arcs an early derate in this session only (ECO_PARTITION_EARLY_DERATE), so
# that the repair leaves such paths that margin; sign-off's constraints are
# not changed. The derate on an instance replaces the SDC's early derate, so
# the setting is the whole factor, not an extra one.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend blocks [$inst getName]
  }
}
set derate [eco_env ECO_PARTITION_EARLY_DERATE 1.0]
if {$derate != 1.0} {
  set_timing_derate -early -cell_delay $derate [get_cells $blocks]
  utl::info FLW 954 "partition arcs derated by $derate early for the hold repair: $blocks"
  eco_slack "with the partitions derated"
}

# Repair hold to ECO_HOLD_MARGIN, or to ECO_LAST_HOLD_MARGIN in the last of
# ECO_ROUNDS rounds: that round's route moves the nets beside its new cells
# once more, and no round follows to see it. At the top, two rounds at 4 ps
# left 37 FIFO scan inputs 7.2 ps short at FF after the route (run
# top_route_11).
set last [expr {[eco_env ECO_ROUND 0] > 0 && [eco_env ECO_ROUND 0] == [eco_env ECO_ROUNDS 0]}]
set margin $::env(ECO_HOLD_MARGIN)
if {$last} {
  set margin [eco_env ECO_LAST_HOLD_MARGIN $margin]
}

# Lower the minimum input delay of ports captured in a partition
# Flat timing reads such paths worse than sign-off does on the partitions'
# views: scan_in[4] into u_slice0 read -0.8 ps flat against +16.3 ps on the
# view at FF (run top_route_17b). About 5 ps of that is the budget's reference
# register, which flat timing takes nearest the mean clock arrival over the
# whole hierarchy and sign-off over the top's own registers, and the rest is
# the slice's view of its own clock and input path. The last round lowers the
# minimum input delay of every input port that reaches a partition's pin by
# ECO_PORT_HOLD_SHIFT, in this session only, so that the repair leaves such
# paths that margin; sign-off's constraints are not changed. Each round's hold
# buffers move the hierarchy's mean arrival (1.0 ps in run top_route_17b's
# last round), so the shift is applied where no later round follows.
set shift [eco_env ECO_PORT_HOLD_SHIFT 0]
if {$last && $shift > 0 && [llength $blocks]} {
  set shifted {}
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
      if {[lindex [split [get_full_name [$path pin]] /] 0] in $blocks} {
        lappend shifted [get_full_name $port]
        break
      }
    }
  }
  if {[llength $shifted]} {
    foreach clock [all_clocks] {
      set_input_delay {*}[at_mean_arrival [get_name $clock]] -min [expr {-$shift}] [get_ports $shifted]
    }
  }
  utl::info FLW 949 "[llength $shifted] input ports into a partition held at -$shift ps minimum input delay for the hold repair: $shifted"
  eco_slack "with the ports into partitions shifted"
}
utl::info FLW 955 "hold margin $margin ps in round [eco_env ECO_ROUND -] of [eco_env ECO_ROUNDS -]"
repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose
eco_slack "after hold repair"

# Place the new cells and free the nets that changed, and those that the
# router left with a violation
# Supply nets stay, since only signal wires are taken off.
set stubborn [eco_drc_nets [eco_env ECO_DRC_IN $::env(REPORTS_DIR)/5_route_drc.rpt]]
utl::info FLW 925 "[llength $stubborn] nets at the router's last violations: $stubborn"

# Free the nets of the cells that ECO_FREE_CELLS matches from the start
# A retry after a pin without access point (DRT-1231) runs the router a second time
# in the same session, and at the top that second run stalled at 6,321 violations
# (run top_route_9): the nets of a cell known to stop the router are better freed
# before the first run. A cell is known to stop the router on one database, the
# routed level that the first round starts from, so the list applies to the
# first round alone; later rounds rely on the stage's retries.
set free_cells {}
if {[eco_env ECO_ROUND 0] == 1} {
  set free_cells [eco_env ECO_FREE_CELLS {}]
}
foreach pattern $free_cells {
  set matched 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend stubborn {*}[eco_inst_nets $inst]
      incr matched
    }
  }
  if {!$matched} {
    utl::error FLW 929 "ECO_FREE_CELLS: no instance matches $pattern"
  }
  utl::info FLW 930 "ECO_FREE_CELLS: $matched cells match $pattern, their nets routed again"
}
eco_legalize $before $stubborn

# Route the open nets, keeping the wires of all others, and fill
eco_route
