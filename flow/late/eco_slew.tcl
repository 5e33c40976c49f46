# Top late change: slew of the coded output drivers on the routed revision
#
# The port chains' repair in eco_top.tcl works on placement estimates, before
# the coded nets are routed to the east edge. On run top_route_16b's revision
# the coded output buffer output1491, a BUFx2, read 324.3 ps of slew at SS
# after its route against 320, although its estimate was under 256 ps: a
# slew margin of 20% found nothing to repair (run top_late_16b). This step
# reads the routed revision on its own extraction at SS, upsizes each coded
# output driver whose slew exceeds LATE_SLEW_BAR (ps) one buffer size at a
# time until it meets the bar, legalizes the resized cells with all others
# locked and routes their nets again, with every clock wire held as it is.

source $::env(FLOW_COMMON)/eco_util.tcl
source [file join [file dirname [info script]] clock_freeze.tcl]

set ::env(ECO_LIBS) $::env(SLOW_LIB_FILES)
set ::env(ECO_CORNER) SS
eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set block [ord::get_db_block]
set bar $::env(LATE_SLEW_BAR)

# The buffer sizes in order of strength; a driver steps up within its own
# threshold voltage, to a master that the flow may use
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}
proc next_size {master} {
  if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master - size suffix]} {
    return ""
  }
  set index [lsearch -exact $::sizes $size]
  if {$index < 0} {
    return ""
  }
  foreach bigger [lrange $::sizes [expr {$index + 1}] end] {
    if {[usable ${bigger}_$suffix]} {
      return ${bigger}_$suffix
    }
  }
  return ""
}

set before [eco_snapshot]
set resized {}
foreach bterm [$block getBTerms] {
  if {![string match coded_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set pin [get_pins [$driver getName]]
  set start [get_property $pin slew_max]
  set slew $start
  while {$slew > $bar} {
    set master [next_size [[$inst getMaster] getName]]
    if {$master eq ""} break
    replace_cell [$inst getName] $master
    set slew [get_property $pin slew_max]
  }
  if {$slew != $start} {
    lappend resized [$inst getName]
    utl::info FLW 991 [format "%s (%s): %.1f ps -> %.1f ps as %s" [$inst getName] [$bterm getName] $start $slew \
      [[$inst getMaster] getName]]
  }
  if {$slew > $bar} {
    utl::warn FLW 992 [format "%s (%s) still at %.1f ps as %s" [$inst getName] [$bterm getName] $slew \
      [[$inst getMaster] getName]]
  }
}
utl::info FLW 993 "[llength $resized] coded output drivers resized for slew over $bar ps"

if {[llength $resized]} {
  # Place them with all others locked, and route their nets again
  remove_fillers
  set ::env(ECO_FREE_NEIGHBOURS) 0
  eco_legalize $before {}
  global_route -end_incremental
  set held [freeze_clock_wires]
  global_route {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  drop_clock_guides $held
  detailed_route -output_drc $::env(LATE_DRC_OUT) -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1
  check_clock_wires $held
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  global_route -end_incremental
}
write_db $::env(ECO_OUT)
