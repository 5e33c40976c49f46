# Channels closed to M2 and M3 for the ECO's global route
#
# The channels between the partitions have no rows, and a long net that
# crosses the die from band to band found free M3 tracks there: in run
# top_route_9c, 44 of the nets from the pass-through's first stage in the
# south band to its second in the north band ran 185 to 220 um on M3 at 400
# to 800 ps of slew, and the ECO's resistance-aware route alone left them
# there. With M2 and M3 closed in the channels between the bands, a trial
# route put 43 of the 44 on M7 over the slices (run top_route_9d). Wires
# already in the channels keep their place; only the nets routed again see
# this.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans {}
set low 1e12
set high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
}
set previous ""
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {$previous ne "" && $x0 > $previous} {
    foreach layer {M2 M3} {
      set_global_routing_region_adjustment [list [expr {double($previous) / $dbu}] [expr {double($low) / $dbu}] \
        [expr {double($x0) / $dbu}] [expr {double($high) / $dbu}]] -layer $layer -adjustment 1.0
    }
    utl::info FLW 958 [format "channel %.2f to %.2f um closed to M2 and M3" [expr {double($previous) / $dbu}] [expr {double($x0) / $dbu}]]
  }
  set previous [expr {max($x1, $previous eq "" ? $x1 : $previous)}]
}
