# Hand edits of the top's ECO stage, each with the report that called for it
#
# Each procedure holds the edits made for one database, and is named after
# the run that called for them. eco_setup.tcl applies the one that ECO_EDITS
# names (eco_edits_ECO_EDITS) in the first round of the stage's run, before
# its repairs. None is applied by default, and an edit whose cell is missing
# stops the stage.

# Coded registers late at the fast corner
# Run top_route_9c: the coded registers of leaf clknet_leaf_126_clock_east came
# 48.0 ps after the mean clock arrival at FF (42.9 at SS, 45.5 at TT; the bar
# is 47.1). Their leaves hang on one delay buffer of the east tree, a BUFx4
# that drives nine leaf buffers over 62 um. As a BUFx8 it brings them to
# 25.3, 35.4 and 41.8 ps at SS, TT and FF on that run's wires, and no
# register at a port over the bar at any corner (trial on the run's own
# parasitics, one corner a session). The stage's clock balance now upsizes
# such a buffer itself (eco_clock.tcl) in a run from the routed database.
proc eco_edits_top_route_9c {} {
  eco_resize clkbuf_4_1__f_clock_east_skew1 BUFx8_ASAP7_75t_L
}

proc eco_resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "ECO edit: no instance $name in this database"
  }
  replace_cell $name $master
  utl::info FLW 968 "ECO edit: $name is now $master"
}
