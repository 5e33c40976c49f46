# Top late change: coded pins on the east edge

source $::env(FLOW_COMMON)/eco_util.tcl
source [file join [file dirname [info script]] clock_freeze.tcl]

# Read the finished base at the slow corner under the revision's constraints
set ::env(ECO_LIBS) $::env(SLOW_LIB_FILES)
set ::env(ECO_CORNER) SS
eco_read $::env(LATE_BASE_ODB) $::env(LATE_BASE_SPEF)
# The global router follows every cell change from here on
# On the finished database of run top_route_13 the first cell resized by
# repair stopped OpenROAD with a segmentation fault in the global router's
# database callback (grt::GlobalRouter::addDirtyNet, from dbInst::swapMaster)
# whenever cells or nets were held as below (repair ran only with nothing
# held). An incremental global route started at once, and ended before the
# changed nets are routed, lets repair run with the holds (run top_late_13a).
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the worst setup slack and the worst slew of both buses
set buses {
  client_inputs -from {client_data[*] client_valid client_sof client_cfg}
  coded_outputs -to {coded_data[*] coded_valid coded_sof coded_mode[*]}
}
proc bus_slack {label} {
  foreach {bus direction pattern} $::buses {
    set path [lindex [find_timing_paths $direction [get_ports $pattern] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      utl::error FLW 980 "$label: no timing path for $bus"
    }
    utl::info FLW 981 [format "%s: %s worst setup slack %.1f ps at %s" $label $bus \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
bus_slack "base"

# Find the cells between each port and its register
# A coded output runs from its register's QN through an inverter and the port
# buffer. A client input runs through its port buffer to the register.
proc port_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq "" || ![regexp {^(BUF|INV)} [[$next getMaster] getName]]} {
      return [list $cells $next]
    }
    lappend cells $next
    set net ""
    foreach iterm [$next getITerms] {
      if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return [list $cells ""]
    }
  }
}

set coded {}
set free_cells {}
set free_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(coded|client)_} $name -> bus]} continue
  lassign [port_chain $bterm] cells register
  if {$register eq ""} {
    utl::error FLW 982 "$name reaches no register"
  }
  foreach cell $cells {
    dict set free_cells [$cell getName] 1
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  if {$bus eq "coded"} {
    lassign [$register getLocation] x y
    lappend coded [list $name $x $y]
  }
}
utl::info FLW 983 "[llength $coded] coded ports, [dict size $free_cells] port cells free to change"

# Move the coded pins to the east edge
# The south-edge pin row is turned about the south-east corner, so that a pin
# that stood d um west of the east edge stands d um above the south edge, on
# the nearest M4 track. The ports take these places in their registers' order,
# eastmost register lowest and, within one column, lower register lower, so
# that the nets leave the strip without crossing.
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
set width [$layer getWidth]
set length [expr {8 * $width}]
set places {}
foreach entry $coded {
  set box [[lindex [[$block findBTerm [lindex $entry 0]] getBPins] 0] getBBox]
  set along [expr {[$die xMax] - ([$box xMin] + [$box xMax]) / 2}]
  lappend places [expr {$origin + round(($along - $origin) / double($pitch)) * $pitch}]
}
set places [lsort -integer -increasing $places]
if {[llength [lsort -unique $places]] != [llength $places]} {
  utl::error FLW 984 "Two coded pins fall on one M4 track"
}
set order [lsort -integer -decreasing -index 1 [lsort -integer -increasing -index 2 $coded]]
set moved_nets {}
foreach entry $order y $places {
  set name [lindex $entry 0]
  place_pin -pin_name $name -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]] -force_to_die_boundary
  lappend moved_nets [[[$block findBTerm $name] getNet] getName]
}
utl::info FLW 985 [format "coded pins on the east edge from %.3f to %.3f um" \
  [expr {double([lindex $places 0]) / $dbu}] [expr {double([lindex $places end]) / $dbu}]]

# Time the buses on placement estimates, which repair works on too
source $::env(FLOW_COMMON)/parasitics.tcl
estimate_parasitics -placement
bus_slack "pins moved, estimated"

# Freeze every cell and net that is not between a port of the buses and its register
# Registers, the clock tree and all other logic keep their cells, so that
# repair can only resize or buffer the port chains.
set held 0
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 986 "$held cells held"

# Repair slew, capacitance and setup on the port chains
set before [eco_snapshot]
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
# Repair resizes only: on run top_route_16b, once resizing had the client
# inputs at +2.8 ps, a buffer on the input buffer input1's net stopped the
# revision (RSZ-0074, the global router's tree of that net reached one of its
# two pins), as buffering needs that tree (run top_late_16b's first attempt)
repair_timing -setup -setup_margin $::env(LATE_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -verbose
bus_slack "after repair, estimated"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Place the new and resized cells with all others locked
# The fillers make room for them. Neighbours keep their wires, since their
# nets include the frozen clock nets.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
if {$changed > 0} {
  remove_fillers
}
set ::env(ECO_FREE_NEIGHBOURS) 0
eco_legalize $before $moved_nets
global_route -end_incremental

# Free the signal nets of the cells that LATE_FREE_CELLS matches
# A register's pin that lost its access point once its neighbourhood was
# routed again stopped the router after two rounds, and the route then
# started over. Its nets are routed with the moved ones from the start. Each
# pattern must match exactly one cell.
foreach pattern [eco_env LATE_FREE_CELLS ""] {
  set found [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    utl::error FLW 989 "LATE_FREE_CELLS pattern $pattern matches [llength $found] cells, not one"
  }
  set inst [lindex $found 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 990 "[$net getName] of [$inst getName] freed"
    }
  }
}

# Route the open nets, keeping every other wire
# Clock nets are never freed, and the detailed router gets no guides for
# them, so that it leaves their wires as they are (clock_freeze.tcl).
source $::env(FASTROUTE_TCL)
late_route $::env(LATE_DRC_OUT) $::env(LATE_LOG)

# Fill the gaps and connect the supplies again
if {$changed > 0} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $::env(LATE_OUT)
write_sdc -no_timestamp $::env(LATE_SDC_OUT)
utl::info FLW 988 "$changed cells added or resized"
