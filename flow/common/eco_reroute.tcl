# ECO: the route again in a fresh session, after a pin without access point

source [file join [file dirname [info script]] eco_util.tcl]

# The database from the session that stopped, with the nets of the cell
# whose pin had no access point freed (eco_route in eco_util.tcl)
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
eco_route
