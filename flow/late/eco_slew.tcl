# Top late change: slew on the routed revision
#
# The port chains' repair in eco_top.tcl works on placement estimates, before
# the rerouted nets have their wires. On run top_route_16b's revision the
# coded output buffer output1491, a BUFx2, read 324.3 ps of slew at SS after
# its route against 320, although its estimate was under 256 ps (run
# top_late_16b). On run top_route_17c's revision, whose step upsized only the
# coded output drivers, sign-off read 328.7 ps at _24818_/A and 322.7 ps at
# _25218_/A (run so_late17c). This step reads the routed revision on its own
# extraction at SS and upsizes the driver of every signal net that has a pin
# over LATE_SLEW_BAR (ps), one size at a time within its cell family, until
# the net meets the bar. Registers, clock cells and partitions keep their
# masters, since the clock tree is frozen. A net that a register or a
# partition drives, and which stays over LATE_SLEW_BUFFER_BAR (ps), gets a
# repeater at its driver instead. The new and resized cells are legalized
# with all others locked and their nets routed again, with every clock wire
# held as it is.

source $::env(FLOW_COMMON)/eco_util.tcl
source [file join [file dirname [info script]] clock_freeze.tcl]

set ::env(ECO_LIBS) $::env(SLOW_LIB_FILES)
set ::env(ECO_CORNER) SS
eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set block [ord::get_db_block]
set bar $::env(LATE_SLEW_BAR)
set buffer_bar $::env(LATE_SLEW_BUFFER_BAR)
set buffer_master [[ord::get_db] findMaster $::env(LATE_SLEW_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 900 "LATE_SLEW_BUFFER $::env(LATE_SLEW_BUFFER) is not a master of the loaded libraries"
}

# Group the usable masters into families by function and threshold voltage
# An ASAP7 name is FUNCTIONxDRIVE_ASAP7_75t_VT, with the drive written as
# p33, p5, p67, 1, 1p5, 2 and so on, and an f for the fast variants.
proc drive_of {size} {
  return [expr {[string map {p .} [string trimright $size f]] + 0.0}]
}
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $name - function size vt]} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      dict lappend families ${function}_$vt [list [drive_of $size] $name]
    }
  }
}

# Return the next stronger usable master of a cell's family, or nothing
proc next_size {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $master - function size vt]} {
    return ""
  }
  if {![dict exists $::families ${function}_$vt]} {
    return ""
  }
  set drive [drive_of $size]
  foreach entry [lsort -real -index 0 [dict get $::families ${function}_$vt]] {
    lassign $entry other name
    if {$other > $drive || ($other == $drive && [string match *f_* $name] && ![string match *f_* $master])} {
      return $name
    }
  }
  return ""
}

# Return the worst slew (ps) over a net's load pins
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Return the signal nets among a list whose worst pin is over the bar
proc nets_over {nets} {
  set over {}
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set slew [net_slew $net]
    if {$slew > $::bar} {
      lappend over [list $net $slew]
    }
  }
  return $over
}

# Upsize a net's driver until the net meets the bar; return the resized cell
# or nothing, and warn where the net stays over it
proc repair_net {net start} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set reason ""
  if {$driver eq ""} {
    set reason "no driving cell"
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set reason "driven by partition [$inst getName]"
    } elseif {[$master isSequential]} {
      set reason "driven by register [$inst getName]"
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set reason "driven by clock cell [$inst getName]"
        }
      }
    }
  }
  set slew $start
  set resized ""
  if {$reason eq ""} {
    while {$slew > $::bar} {
      set stronger [next_size [[$inst getMaster] getName]]
      if {$stronger eq ""} break
      replace_cell [$inst getName] $stronger
      set slew [net_slew $net]
    }
    if {$slew != $start} {
      set resized $inst
      utl::info FLW 991 [format "%s (%s): %.1f ps -> %.1f ps as %s" [$inst getName] [$net getName] $start $slew \
        [[$inst getMaster] getName]]
    }
    if {$slew > $::bar} {
      set reason "no stronger master than [[$inst getMaster] getName]"
    }
  }
  if {$reason ne ""} {
    if {$driver ne "" && [string match "driven by *" $reason] && ![string match "driven by clock*" $reason]
        && $slew > $::buffer_bar} {
      # Buffered after the passes (buffer_at_driver)
      dict set ::to_buffer [$net getName] [list $driver $slew $reason]
    } else {
      utl::warn FLW 992 [format "%s still at %.1f ps: %s" [$net getName] $slew $reason]
    }
  }
  return $resized
}

# Return a cell name with a number that no cell has yet
proc unused_name {stem} {
  set block [ord::get_db_block]
  set n 1
  while {[$block findInst $stem$n] ne "NULL" || [$block findNet ${stem}${n}_in] ne "NULL"} {
    incr n
  }
  return $stem$n
}

# Split a net at its driver with a repeater beside the driver's pin
# The driver, a register or a partition, keeps its master and drives only
# the repeater through a new net; the repeater drives the net, which keeps
# its name and loads. Its place is legalized with the resized cells, and both
# nets are routed again.
proc buffer_at_driver {net driver} {
  set block [ord::get_db_block]
  set name [unused_name slew_buffer]
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set input [odb::dbNet_create $block ${name}_in]
  $input setSigType SIGNAL
  $driver disconnect
  $driver connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    lassign [[$driver getInst] getLocation] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Repair every signal net over the bar, then the nets into the resized cells
# A stronger cell loads its input net more, so up to two more passes look at
# the nets that feed the cells resized in the pass before.
set before [eco_snapshot]
set candidates [$block getNets]
set resized {}
set to_buffer {}
for {set pass 1} {$pass <= 3 && [llength $candidates]} {incr pass} {
  set over [nets_over $candidates]
  utl::info FLW 979 "pass $pass: [llength $over] signal nets with a pin over $bar ps of slew at SS"
  set candidates {}
  foreach entry $over {
    set inst [repair_net {*}$entry]
    if {$inst eq ""} continue
    dict set resized [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend candidates [$iterm getNet]
      }
    }
  }
}
set resized [dict keys $resized]
set left [llength [nets_over [$block getNets]]]
utl::info FLW 993 "[llength $resized] drivers resized for slew over $bar ps, $left signal nets left over it"

# Repeaters on the nets that a register or a partition drives over the
# buffer bar
# Upsizing keeps a net's wires and topology, so it works at LATE_SLEW_BAR; a
# repeater puts a new cell on the rows and both nets are routed anew, so the
# revision keeps it to the nets nearer the limit. Sign-off read 330.3 ps at
# _24820_/A and 322.4 ps at the QN of its driver, register
# u_output.payload_delay[1681], on the third clean build's revision, whose
# step could only report that net (run so_top_late_rel3). The timer has no
# parasitics for the new nets in this session, so the result is read on the
# extraction after the route (late_change_trial.tcl) and by sign-off.
set buffered {}
dict for {name entry} $to_buffer {
  lassign $entry driver slew reason
  set net [$block findNet $name]
  set inst [buffer_at_driver $net $driver]
  lappend buffered [$inst getName]
  utl::info FLW 903 [format "%s (%.1f ps, %s) buffered at its driver by %s" $name $slew $reason [$inst getName]]
}
utl::info FLW 917 "[llength $buffered] nets over $buffer_bar ps buffered at a register or partition driver as [$buffer_master getName]"

if {[llength $resized] || [llength $buffered]} {
  # Place them with all others locked, and route their nets again
  remove_fillers
  set ::env(ECO_FREE_NEIGHBOURS) 0
  eco_legalize $before {}
  global_route -end_incremental
  late_route $::env(LATE_DRC_OUT) $::env(LATE_LOG)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  global_route -end_incremental
}
write_db $::env(ECO_OUT)
