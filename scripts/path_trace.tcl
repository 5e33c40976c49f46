# Trace the worst setup path into one pin on a database and its parasitics
#
# Reports the level's worst setup slack, the worst path into PATH_PIN with each
# stage's capacitance, slew and delay, and the launch and capture clock paths
# expanded, so that two states of an ECO round (its repair's database on the
# round's parasitics, and the routed result on its own) can be compared stage
# by stage. Run by hand, outside the build:
#
#   ODB=... SPEF=... PATH_LIBS="<one corner's Liberty files>" PATH_SDC=... \
#     PATH_PIN='u_row.row_data\[488\]$_SDFF_PN0_/D' \
#     openroad -no_init -threads 2 -exit scripts/path_trace.tcl
#
# A missing input stops the script; a pin that names nothing is an error.
foreach name {ODB SPEF PATH_LIBS PATH_SDC PATH_PIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "path_trace: $name is not set"
  }
}
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(PATH_SDC)
set pin [get_pins $::env(PATH_PIN)]
if {![llength $pin]} {
  error "path_trace: no pin $::env(PATH_PIN)"
}
puts [format "path_trace: worst setup %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_checks -path_delay max -to $pin -format full_clock_expanded -fields {cap slew fanout} -digits 1
