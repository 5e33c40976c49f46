# Floorplan and scan rules of a level

source $::env(FLOW_COMMON)/scan_util.tcl

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "check: PASS $text"
  } else {
    puts "check: FAIL $text"
    incr failures
  }
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && \
    [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

puts "check: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Sort the instances
set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

# Report the starting utilization, before placement adds any cell
if {$::env(CHECK_STAGE) eq "floorplan"} {
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  verdict [expr {abs($utilization - $::env(LEVEL_UTILIZATION)) < 0.01}] [format \
    "starting utilization %.1f%% (target %.0f%%): %d cells of %.1f um2, core %.1f um2, macros %.1f um2" \
    [expr {100 * $utilization}] [expr {100 * $::env(LEVEL_UTILIZATION)}] [llength $cells] \
    $cell_area $core_area $macro_area]
}

# Check that macros are fixed on rows inside the core, apart, with their pins
# (on the master's west edge) facing the core's centre
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_row [expr {([$box yMin] - [$core yMin]) % $row_height == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set west_half [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      set clear 0
    }
  }
  verdict [expr {$inside && $on_row && $fixed && $pins_east == $west_half && $clear}] \
    "$name at ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}]) [$inst getOrient]:\
 inside $inside, on a row $on_row, fixed $fixed, facing the centre [expr {$pins_east == $west_half}], clear $clear"
}

# Check that every signal port is placed on the die's edge
set loose {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax] && \
      [$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
    lappend loose [$bterm getName]
  }
}
verdict [expr {![llength $loose]}] "$ports signal ports on the die's edge [lrange $loose 0 4]"

# Count the SLVT share of the cells
set fast 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / [llength $cells]}]
verdict [expr {$share <= 25.0}] [format "SLVT %d of %d cells (%.1f%%, at most 25%%)" $fast [llength $cells] $share]

# Trace the scan chains once they are stitched
if {$::env(CHECK_STAGE) eq "placed"} {
  set flops {}
  set plain 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      dict set flops [$inst getName] 0
    } elseif {[scan_twin $master] ne ""} {
      incr plain
    }
  }
  verdict [expr {$plain == 0}] "$plain flops without scan"

  # Follow a net through buffers to the SI pins and scan outputs that it reaches
  proc next_stops {net} {
    set stops {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend stops [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return $stops
  }

  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set stops [next_stops $net]
      lassign [lindex $stops 0] kind stop
      if {[llength $stops] != 1 || $kind ne "flop"} {
        break
      }
      dict incr flops [$stop getName]
      incr length
      set net [[$stop findITerm QN] getNet]
    }
    verdict [expr {[llength $stops] == 1 && $kind eq "port" && $stop eq "scan_out\[$chain\]" && $length > 0}] \
      "chain $chain: scan_in\[$chain\] through $length flops to [join [lmap item $stops {lindex $item 1}]]"
  }
  set stray [llength [dict keys [dict filter $flops value 0]]]
  set twice [llength [dict keys [dict filter $flops script {name count} {expr {$count > 1}}]]]
  verdict [expr {$stray == 0 && $twice == 0}] "[dict size $flops] scan flops: $stray in no chain, $twice in two"

  # Keep scan_en out of the chains and off the clock gates' data
  set scan_en [[$block findBTerm scan_en] getNet]
  set on_si 0
  foreach iterm [$scan_en getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr on_si
    }
  }
  verdict [expr {$on_si == 0}] "scan_en drives no SI pin"
}

puts "check: $failures failed"
exit [expr {$failures > 0}]
