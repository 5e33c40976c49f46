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
set derate [eco_env ECO_PARTITION_EARLY_DERATE 1.0]
if {$derate != 1.0} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      lappend blocks [$inst getName]
    }
  }
  set_timing_derate -early -cell_delay $derate [get_cells $blocks]
  utl::info FLW 954 "partition arcs derated by $derate early for the hold repair: $blocks"
  eco_slack "with the partitions derated"
}

# Repair hold to ECO_HOLD_MARGIN, or to ECO_LAST_HOLD_MARGIN in the last of
# ECO_ROUNDS rounds: that round's route moves the nets beside its new cells
# once more, and no round follows to see it. At the top, two rounds at 4 ps
# left 37 FIFO scan inputs 7.2 ps short at FF after the route (run
# top_route_11).
set margin $::env(ECO_HOLD_MARGIN)
if {[eco_env ECO_ROUND 0] > 0 && [eco_env ECO_ROUND 0] == [eco_env ECO_ROUNDS 0]} {
  set margin [eco_env ECO_LAST_HOLD_MARGIN $margin]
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
# before the first run.
foreach pattern [eco_env ECO_FREE_CELLS {}] {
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
