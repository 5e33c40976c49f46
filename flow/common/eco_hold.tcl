# ECO: hold margin at the fast corner, and routing

source [file join [file dirname [info script]] eco_util.tcl]

# Read the level at the fast corner alone, as sign-off times it
# The parasitics are those of the routed level before the first round.
eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "before hold repair"
set before [eco_snapshot]

# Repair hold to ECO_HOLD_MARGIN
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose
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

# Route the open nets, keeping the wires of all others
source $::env(FASTROUTE_TCL)
global_route {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
# A pin left without access point (DRT-1231) stops the router: the nets of
# its cell then lose their wires and the route runs again, as often as
# ECO_ACCESS_RETRIES allows. The pins are read from the stage's log (ECO_LOG).
set retries [eco_env ECO_ACCESS_RETRIES 0]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc [eco_env ECO_DRC_OUT $::env(ECO_DIR)/eco_drc.rpt] \
        -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1} message]} {
    break
  }
  set pins [eco_access_failures [eco_env ECO_LOG ""]]
  if {$attempt >= $retries || ![llength $pins]} {
    error $message
  }
  set freed 0
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "$message: no instance for $pin"
    }
    foreach name [eco_inst_nets $inst] {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::warn FLW 928 "Detailed route stopped on pins without access point ($pins): $freed nets freed, routing again"
}

# Fill the gaps and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
