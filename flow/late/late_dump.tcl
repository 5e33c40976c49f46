# Cells, pins and clock tree of a finished level

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

# Write every instance with its master, kind, place and status
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [list inst [$inst getName] [$master getName] [$master getType] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# Write every port's pin shapes
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts $out [list pin [$bterm getName] [lsort $shapes]]
}

# Trace the clock tree from the clock port
# Buffers, inverters and clock gates carry the clock on. Every other load
# (a register, an SRAM or a partition) is a sink.
set pending [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$inst getName]
      continue
    }
    if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      lassign [$inst getLocation] x y
      puts $out [list clock_cell [$inst getName] $master $x $y [$inst getOrient]]
      foreach out_term [$inst getITerms] {
        if {[$out_term getIoType] eq "OUTPUT" && [$out_term getNet] ne "NULL"} {
          lappend pending [$out_term getNet]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts $out [list clock_net [$net getName] [$net getSigType] $driver [lsort $sinks]]
}
close $out
puts "late dump: [dict size $seen] clock nets of [file tail $::env(DUMP_ODB)] in [file tail $::env(DUMP_OUT)]"
