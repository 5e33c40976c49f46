# Channels closed to M2, M3 and M5 for the ECO's global route
#
# The channels between the partitions have no rows, and a long net that
# crosses the die from band to band found free M3 tracks there and in the
# unobstructed strip, about 1 um wide, along each partition's side inside
# its outline: in run top_route_9c, 44 of the nets from the pass-through's
# first stage in the south band to its second in the north band ran 185 to
# 220 um on M3 at 400 to 800 ps of slew, and the ECO's resistance-aware route
# alone left them there; on M5 such a net still read 356 to 427 ps. With M2,
# M3 and M5 closed from one partition's M3 obstruction to the next, between
# the bands, those nets go to M7 (run top_route_9d). Wires already there keep
# their place; only the nets routed again see this. M4 stays open for the
# short hops across a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans {}
set low 1e12
set high -1e12
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  # The partition's M3 obstruction, in the die's coordinates
  set x0 1e12
  set x1 -1e12
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] eq "M3"} {
      set x0 [expr {min($x0, [$obs xMin])}]
      set x1 [expr {max($x1, [$obs xMax])}]
    }
  }
  if {$x0 > $x1} {
    utl::error FLW 957 "[$inst getName] has no M3 obstruction in its abstract"
  }
  lassign [$inst getLocation] ox oy
  switch [$inst getOrient] {
    R0 {
      set left [expr {$ox + $x0}]
      set right [expr {$ox + $x1}]
    }
    MY {
      set left [expr {$ox + [$master getWidth] - $x1}]
      set right [expr {$ox + [$master getWidth] - $x0}]
    }
    default {
      utl::error FLW 956 "[$inst getName]: orientation [$inst getOrient] not handled"
    }
  }
  lappend spans [list $left $right]
  set box [$inst getBBox]
  set low [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}
# The adjustment reaches 2 um into the obstructed area on either side, so
# that it covers every global routing cell of the strip: closed only to the
# obstruction's edge, one net of the six tried kept 187 um of M3 there.
set reach 2.0
set previous ""
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {$previous ne "" && $x0 > $previous} {
    foreach layer {M2 M3 M5} {
      set_global_routing_region_adjustment [list [expr {double($previous) / $dbu - $reach}] [expr {double($low) / $dbu}] \
        [expr {double($x0) / $dbu + $reach}] [expr {double($high) / $dbu}]] -layer $layer -adjustment 1.0
    }
    utl::info FLW 958 [format "channel %.3f to %.3f um closed to M2, M3 and M5" [expr {double($previous) / $dbu - $reach}] \
      [expr {double($x0) / $dbu + $reach}]]
  }
  set previous [expr {$previous eq "" ? $x1 : max($x1, $previous)}]
}
