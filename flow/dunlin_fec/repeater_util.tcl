# Repeaters of nets that cross a partition

# Move the new buffers that repair left off the rows back to their drivers
# Repair puts a repeater on the wire's Steiner tree, which over a partition,
# a channel or the column below SEQ has no row, and the legalizer then carries
# it to the nearest band, up to 200 um from the wire it was meant to cut: a
# BUFx2 so carried drove 200 um across S3 at 860 ps of slew (wire13851 in run
# top_route_7). Such a buffer is moved next to the cell that drives it and
# given a strong master, so that it drives the long wire from the band.
proc pull_in_repeaters {before} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set strong [[ord::get_db] findMaster $::env(CROSSING_REPEATER)]

  # Find the new buffers off the rows
  set stray {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # Leave hold buffers as they are, since their delay is their purpose
    if {[string match hold* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set on_row 0
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      dict set stray [$inst getName] $inst
    }
  }

  # Move each to its driver, drivers first along a chain
  for {set pass 0} {$pass < 8} {incr pass} {
    dict for {name inst} $stray {
      set net [[$inst findITerm A] getNet]
      set target ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set target [list $x $y]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set target [list [$box xMin] [$box yMin]]
      }
      if {$target ne ""} {
        $inst setLocation {*}$target
      }
    }
  }
  dict for {name inst} $stray {
    $inst swapMaster $strong
  }
  utl::info FLW 970 "[dict size $stray] repair buffers off the rows moved to their drivers as $::env(CROSSING_REPEATER)"
  return [dict size $stray]
}

# Repeaters at band sites along long nets
# A long net from one band to another (the payload nets from the row
# registers in the north band to the delay line in the east column) keeps
# the RC delay of its wire however strong its driver: in run top_route_9c a
# BUFx16f drove 265 um of such a wire at 1,220 ps of slew, and the same net
# missed setup by 102.7 ps. Each long net whose loads see a slew or a setup
# slack near their limit gets a chain of repeaters along the leg of an L from
# its driver to its loads that lies on rows, one every BAND_REPEATER_PITCH um,
# each on the nearest row site. Nets to a partition or a port are left alone,
# since their path ends over a partition or at the die's edge.

# Return the point of a row within reach of a point (database units), or
# an empty list
# Pins stand up to a cell's height from the row's edge, and a band's first
# row starts a partition halo above the partition, so a path at a pin's
# height is taken to lie on the rows within reach.
proc row_site {rows x y reach} {
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $reach && $x < $x1 + $reach && $y >= $y0 - $reach && $y < $y1 + $reach} {
      return [list [expr {min(max($x, $x0), $x1 - 1)}] [expr {min(max($y, $y0), $y1 - 1)}]]
    }
  }
  return {}
}

# Return the row site at the corner of an L from a driver at (dx, dy) to its
# loads at (cx, cy) whose first leg lies on rows, or an empty list
# The pass-through's nets from the north band to the south band crossed a
# slice at 320 to 600 ps of slew (13 pins in run top_route_13b): their
# drivers stood some 80 um west of the column that their loads lie in, and
# the route ran that leg on M2 in the north band, then some 190 um down M7
# over the slice, with no row under the path for band repeaters. Cut at the
# corner, the band leg and the crossing each get a driver of their own.
# A driver that already stands at the corner gets none: the net's crossing is
# then its whole length, and another repeater beside the driver would only
# add a stage.
proc crossing_site {rows dx dy cx cy step reach} {
  foreach corner [list [list $cx $dy] [list $dx $cy]] {
    lassign $corner xc yc
    if {abs($xc - $dx) + abs($yc - $dy) < $::env(BAND_REPEATER_PITCH) * $step / 2} continue
    set site [row_site $rows $xc $yc $reach]
    if {![llength $site]} continue
    set points [l_path_points $dx $dy $xc $yc $xc $yc $step]
    set on 0
    foreach point $points {
      incr on [expr {[llength [row_site $rows {*}$point $reach]] > 0}]
    }
    if {$on >= 0.9 * [llength $points]} {
      return $site
    }
  }
  return {}
}

# Return the points of an L path from (x0, y0) through (xc, yc) to (x1, y1)
# every step database units
proc l_path_points {x0 y0 xc yc x1 y1 step} {
  set points {}
  foreach {ax ay bx by} [list $x0 $y0 $xc $yc $xc $yc $x1 $y1] {
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    for {set d 0} {$d < $length} {incr d $step} {
      set t [expr {double($d) / $length}]
      lappend points [list [expr {round($ax + $t * ($bx - $ax))}] [expr {round($ay + $t * ($by - $ay))}]]
    }
  }
  lappend points [list $x1 $y1]
  return $points
}

proc band_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(BAND_REPEATER_SPAN) * $dbu}]
  set pitch [expr {$::env(BAND_REPEATER_PITCH) * $dbu}]
  set slew_bar $::env(BAND_REPEATER_SLEW)
  set slack_bar $::env(BAND_REPEATER_SLACK)
  set crossing_bar [eco_env CROSSING_REPEATER_SLEW $slew_bar]
  set step [expr {$dbu}]
  set reach [expr {3 * $dbu}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Find the long nets whose loads are near a limit
  set chosen {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    set skip 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set skip 1
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$skip || $driver eq "" || ![llength $loads]} continue
    lassign [$driver getAvgXY] - dx dy
    set far 0
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [$load getAvgXY] - lx ly
      set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
      incr sx $lx
      incr sy $ly
    }
    if {$far < $span} continue
    set slew 0
    set slack 1e9
    foreach load $loads {
      set pin [get_pins [$load getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    # A net under both bars may still cross a partition, whose wire gets no
    # repair after this: it is kept for a crossing repeater alone
    set crossing_only [expr {$slew <= $slew_bar && $slack >= $slack_bar}]
    if {$crossing_only && $slew <= $crossing_bar} continue
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lappend chosen [list $net $driver $loads $dx $dy $cx $cy $slew $slack $crossing_only]
  }

  # Lay a chain of repeaters on the leg of the L that lies on rows
  set master $::env(BAND_REPEATER)
  set added 0
  set crossed 0
  set unplanned {}
  foreach entry $chosen {
    lassign $entry net driver loads dx dy cx cy slew slack crossing_only
    set best ""
    set best_share -1
    foreach corner [list [list $cx $dy] [list $dx $cy]] {
      set points [l_path_points $dx $dy {*}$corner $cx $cy $step]
      set on 0
      foreach point $points {
        incr on [expr {[llength [row_site $rows {*}$point $reach]] > 0}]
      }
      set share [expr {double($on) / [llength $points]}]
      if {$share > $best_share} {
        set best_share $share
        set best $points
      }
    }
    if {$best_share < 0.9} {
      # A net from one band to the other: a strong repeater at the corner of
      # the L whose first leg runs along the driver's band drives the leg
      # across the partition alone
      set site [crossing_site $rows $dx $dy $cx $cy $step $reach]
      if {[llength $site]} {
        lassign $site x y
        set targets {}
        foreach load $loads {
          lappend targets [get_pins [$load getName]]
        }
        insert_buffer -buffer_cell $::env(CROSSING_REPEATER) -net [$net getName] -load_pins $targets \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name crossing_repeater -net_name crossing_repeater_net
        incr crossed
        if {[eco_env BAND_REPEATER_DEBUG 0]} {
          utl::info FLW 975 [format "%s: crossing repeater at (%.1f, %.1f), slew %.0f ps, slack %.1f ps" [$net getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $slew $slack]
        }
        continue
      }
      if {$crossing_only} continue
      if {[eco_env BAND_REPEATER_DEBUG 0]} {
        utl::info FLW 974 [format "%s: no path on rows from (%.1f, %.1f) to (%.1f, %.1f), best share %.2f, slew %.0f ps, slack %.1f ps" \
          [$net getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$cx / double($dbu)}] \
          [expr {$cy / double($dbu)}] $best_share $slew $slack]
      }
      lappend unplanned [$net getName]
      continue
    }
    if {$crossing_only} continue
    # Sites every pitch from the driver, the last at least half a pitch
    # short of the loads, each on the nearest point of the path on a row
    set sites {}
    set count [llength $best]
    set every [expr {$pitch / $step}]
    for {set i $every} {$i < $count - $every / 2} {incr i $every} {
      for {set j 0} {$j < $every / 2} {incr j} {
        set k [expr {$i + (($j % 2) ? -($j + 1) / 2 : $j / 2)}]
        if {$k >= 0 && $k < $count} {
          set site [row_site $rows {*}[lindex $best $k] $reach]
          if {[llength $site]} {
            lappend sites $site
            break
          }
        }
      }
    }
    if {![llength $sites]} continue
    # Insert from the loads back to the driver, each repeater driving the
    # next; insert_buffer names each new cell from the name it is given, so the
    # new cell is found as the driver of the first load's new net
    set targets {}
    foreach load $loads {
      lappend targets [get_pins [$load getName]]
    }
    set first [lindex $loads 0]
    set name [$net getName]
    for {set i [expr {[llength $sites] - 1}]} {$i >= 0} {incr i -1} {
      lassign [lindex $sites $i] x y
      insert_buffer -buffer_cell $master -net $name -load_pins $targets \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name band_repeater -net_name band_repeater_net
      set buffer ""
      foreach iterm [[$first getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match band_repeater* [$buffer getName]]} {
        utl::error FLW 972 "no repeater found on [$first getName] after insert_buffer on $name"
      }
      set first [$buffer findITerm A]
      set targets [get_pins [$first getName]]
      incr added
    }
    if {[eco_env BAND_REPEATER_DEBUG 0]} {
      utl::info FLW 973 [format "%s: %d sites from (%.1f, %.1f) to (%.1f, %.1f), slew %.0f ps, slack %.1f ps" $name \
        [llength $sites] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$cx / double($dbu)}] \
        [expr {$cy / double($dbu)}] $slew $slack]
    }
  }
  utl::info FLW 971 "[llength $chosen] long nets near a slew or setup limit, $added repeaters at band sites on BAND_REPEATER_PITCH um, $crossed crossing repeaters, [llength $unplanned] without a path on rows: $unplanned"
  return [list [expr {$added + $crossed}] $unplanned]
}

# Crossings moved to M7 columns with room
# A net that crosses a partition from band to band with its driver already at
# the corner has no repeater site left on its path, so its wire is its whole
# length. In run top_route_15c, 14 of the pass-through's second-stage
# crossings of S1 read 323 to 428 ps of slew at SS: their M7 ran up to 37 um
# west of their column and the route jogged back on M6, M4 and M2 in the north
# band (about 5.5 kOhm and 58 fF on the worst, against about 3 kOhm for a
# straight 193 um). At S1's north edge the columns over its east part held
# 52 to 79% of their free M7 tracks in routed wires, those over its west part
# 20 to 45%, and the columns that the detoured routes took 35 to 36%; a fresh
# global route put 46 to 66 M7 guides in 4 um over the east part from about
# 150 um up to the edge, at or over its capacity there. Each such crossing
# whose column at the partition's edge is fuller than CROSSING_COLUMN_FILL of
# its free M7 tracks moves, driver and single load buffer both, to the
# nearest column within CROSSING_COLUMN_REACH that has room and runs over
# partitions of the same height or a channel, so that its M7 runs straight and the jog falls on the short nets
# before and after it, which the buffers drive.

# Return a dict of bucket (database units) -> routed M7 wires that cross the
# line at y, and one of bucket -> free M7 tracks
proc m7_columns {y bucket} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M7]
  set pitch [$layer getPitch]
  set spacing [$layer getSpacing]
  set used {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set on 0
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set on [expr {[[$decoder getLayer] getName] eq "M7"}]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set on 0
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$on && [llength $last] && [lindex $point 0] == [lindex $last 0]} {
          set ya [lindex $last 1]
          set yb [lindex $point 1]
          if {min($ya, $yb) <= $y && $y <= max($ya, $yb)} {
            dict incr used [expr {[lindex $point 0] / $bucket * $bucket}]
          }
        }
        set last $point
      }
    }
  }
  # Free tracks: the bucket's pitches less those under supply straps
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
        if {[$sbox yMin] > $y || [$sbox yMax] < $y} continue
        for {set x [expr {[$sbox xMin] - $spacing}]} {$x < [$sbox xMax] + $spacing} {incr x $pitch} {
          dict incr blocked [expr {$x / $bucket * $bucket}]
        }
      }
    }
  }
  set free {}
  set tracks [expr {$bucket / $pitch}]
  set die [$block getDieArea]
  for {set x 0} {$x < [$die xMax]} {incr x $bucket} {
    dict set free $x [expr {$tracks - ([dict exists $blocked $x] ? [dict get $blocked $x] : 0)}]
  }
  return [list $used $free]
}

# Move the crossings among nets whose columns are full; return the cells moved
proc crossing_columns {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fill [eco_env CROSSING_COLUMN_FILL 0]
  if {$fill <= 0} {
    return {}
  }
  set reach [expr {round($::env(CROSSING_COLUMN_REACH) * $dbu)}]
  set depth [expr {round($::env(CROSSING_COLUMN_DEPTH) * $dbu)}]
  set bucket [expr {round($::env(CROSSING_COLUMN_BUCKET) * $dbu)}]
  set span [expr {$::env(BAND_REPEATER_SPAN) * $dbu}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  # Nets in the order of their loads from west to east, so that the columns
  # keep the crossings' order
  set order {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set x 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set x [lindex [[$iterm getInst] getLocation] 0]
      }
    }
    lappend order [list $name $x]
  }
  set lines {}
  set moved {}
  foreach entry [lsort -integer -index 1 $order] {
    set name [lindex $entry 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match BUF* [[$driver getMaster] getName]] || ![string match BUF* [[$load getMaster] getName]]} continue
    lassign [$driver getLocation] dx dy
    lassign [$load getLocation] lx ly
    if {abs($ly - $dy) < $span} continue
    # The partition under the load's column, and its edge on the load's side
    set edge ""
    foreach box $partitions {
      if {$lx < [$box xMin] || $lx > [$box xMax]} continue
      if {$ly > [$box yMax] && $dy < [$box yMax]} {
        set edge [expr {[$box yMax] - $depth}]
      } elseif {$ly < [$box yMin] && $dy > [$box yMin]} {
        set edge [expr {[$box yMin] + $depth}]
      }
      set crossed [list [$box yMin] [$box yMax]]
    }
    if {$edge eq ""} continue
    if {![dict exists $lines $edge]} {
      dict set lines $edge [m7_columns $edge $bucket]
    }
    lassign [dict get $lines $edge] used free
    set column [expr {$lx / $bucket * $bucket}]
    set best ""
    for {set offset 0} {$offset <= $reach} {incr offset $bucket} {
      foreach x [lsort -unique [list [expr {$column - $offset}] [expr {$column + $offset}]]] {
        if {$best ne "" || ![dict exists $free $x] || [dict get $free $x] <= 0} continue
        # The new column runs over partitions of the crossed one's height or
        # over a channel, not over SEQ, whose outline ends inside the span
        set over 1
        foreach box $partitions {
          if {[$box xMax] > $x && [$box xMin] < $x + $bucket && [list [$box yMin] [$box yMax]] ne $crossed} {
            set over 0
          }
        }
        if {!$over} continue
        set count [expr {[dict exists $used $x] ? [dict get $used $x] : 0}]
        if {$count + 1 <= $fill * [dict get $free $x]} {
          set best $x
        }
      }
      if {$best ne ""} break
    }
    if {$best eq "" || $best == $column} continue
    dict incr used $best
    dict set lines $edge [list $used $free]
    set x [expr {$best + $bucket / 2}]
    utl::info FLW 976 [format "%s: crossing moved from x %.1f to x %.1f um (M7 at the edge: %d wires of %d free tracks there, %d at the old column)" \
      $name [expr {double($lx) / $dbu}] [expr {double($x) / $dbu}] [dict get $used $best] [dict get $free $best] \
      [expr {[dict exists $used $column] ? [dict get $used $column] : 0}]]
    $driver setLocation $x $dy
    $load setLocation $x $ly
    lappend moved [$driver getName] [$load getName]
  }
  utl::info FLW 977 "[expr {[llength $moved] / 2}] crossings moved to M7 columns with room"
  return $moved
}

# Double spacing for the crossings without a repeater site
# Moved to columns with room, the pass-through's crossings of S1 ran straight,
# about 190 um of M7 each, and still read up to 326.1 ps of slew at SS against
# 320 (wire3876, run top_route_16): the straight wire is at the limit, and most
# of its capacitance is to the wires beside it on M7. Each such net gets the
# rule CROSSING_NDR (double spacing on CROSSING_NDR_SPACING's layers) and is
# routed again with the round's other changes; nets that already have a rule
# keep it.
proc crossing_ndr {nets} {
  set name [eco_env CROSSING_NDR ""]
  if {$name eq ""} {
    return {}
  }
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $name] eq "NULL"} {
    create_ndr -name $name -spacing $::env(CROSSING_NDR_SPACING)
  }
  set rule [$block findNonDefaultRule $name]
  set changed {}
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $rule
    lappend changed $net_name
  }
  utl::info FLW 978 "[llength $changed] crossings given the rule $name"
  return $changed
}
