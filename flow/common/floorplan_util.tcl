# Floorplan helpers

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of macros (LEF class BLOCK), sorted by name
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Lowest y (um) at or above a value where a macro's rows of pins on a
# horizontal layer meet the layer's tracks, and its edge meets a row
# A macro flipped about its x axis (MX or R180) has its pins mirrored in height.
proc macro_row {master y layer {flipped 0}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y [[$block getCoreArea] yMin]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set offset [pin_offset $master $layer]
  if {$flipped} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  set rows [expr {int(ceil(($y * [$block getDbUnitsPerMicron] - $core_y) / double($row_height)))}]
  while {($core_y + $rows * $row_height + $offset - $origin) % $pitch != 0} {
    incr rows
  }
  return [um [expr {$core_y + $rows * $row_height}]]
}

# Centre height (dbu) of a macro's first signal pin on a layer
proc pin_offset {master layer} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  utl::error FLW 909 "[$master getName] has no signal pin on $layer"
}

# Place pins in order along one die edge, evenly spread between two distances
# (um) from the edge's west or south end, each on a track of the layer
proc place_edge_pins {edge layer names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [um [$tech_layer getWidth]]
  set length [expr {8 * $width}]
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count pitch
    set size [list $width $length]
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
    set size [list $length $width]
  }
  set step [expr {($to - $from) * $dbu / [llength $names]}]
  if {$step < $pitch} {
    utl::error FLW 907 "[llength $names] pins do not fit on the $edge edge between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from * $dbu + ($index + 0.5) * $step}]
    set track [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      north {set location [list [um $track] [um [$die yMax]]]}
      south {set location [list [um $track] [um [$die yMin]]]}
      west {set location [list [um [$die xMin]] [um $track]]}
      east {set location [list [um [$die xMax]] [um $track]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Bit names of a bus, from bit low to bit high
proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Stop if a port was left without a place
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    utl::error FLW 908 "Ports without a place: [lrange $missing 0 9]"
  }
}
