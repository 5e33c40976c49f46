# Top output repeaters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(PORT_REPEATER_PITCH) * $dbu}]

proc terminal_xy {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] ok x y
  } else {
    lassign [$term getAvgXY] ok x y
  }
  return [list $x $y]
}

# Cut every long output wire into equal spans
# A port has no slew limit of its own, so repair_design leaves one buffer
# driving the whole wire to the pin (scan_out: 1,034 ps of slew at the pin
# after 330 um, run top_grt_seq_pins).
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} continue
  set driver [lindex $iterms 0]
  set port_buffer [$driver getInst]
  set buffered [string match BUF* [[$port_buffer getMaster] getName]]
  lassign [terminal_xy $driver] x0 y0
  lassign [terminal_xy $bterm] x1 y1

  # Measure from the port buffer's own source
  # Placement leaves the buffer anywhere along the wire (scan_out[6] ran 388 um
  # from it to the pin in run top_place_head).
  set source {}
  if {$buffered} {
    foreach iterm [[[$port_buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
  }
  if {$source ne ""} {
    lassign [terminal_xy $source] x0 y0
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set spans [expr {int($length / $pitch) + 1}]
  if {$spans < 2} continue

  # Put the port buffer beside its source with the repeaters' drive
  # repair_design keeps its BUFx2 while the slew is legal.
  if {$buffered} {
    $port_buffer setLocation $x0 $y0
    $port_buffer swapMaster [[ord::get_db] findMaster $::env(PORT_REPEATER_CELL)]
  }

  # Insert from the pin back to the driver, each repeater driving the last
  for {set step [expr {$spans - 1}]} {$step >= 1} {incr step -1} {
    set x [expr {($x0 + ($x1 - $x0) * $step / double($spans)) / $dbu}]
    set y [expr {($y0 + ($y1 - $y0) * $step / double($spans)) / $dbu}]
    set repeater [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_REPEATER_CELL) \
      -location [list $x $y] -buffer_name port_repeater]
    set net [[[sta::sta_to_db_inst $repeater] findITerm A] getNet]
    incr added
  }
  utl::info FLW 931 [format "%s: %d repeaters over %.0f um" [$bterm getName] [expr {$spans - 1}] \
    [expr {$length / double($dbu)}]]
}
utl::info FLW 932 "Added $added output repeaters"

# Tie the repeaters' supplies
global_connect
