# Clock wires held through an ECO's detailed routing
#
# The late change freezes the clock tree, its wires included, but the
# detailed router rips up what lies in each window it repairs, clock nets
# too: the first trial of the top's revision rerouted 22 clock nets (run
# record *Top level: late change trial*). While the changed nets are routed,
# each clock net's wire is set aside whole and the net is made special, with
# the wire's shapes as special wires, which the router keeps as they are and
# routes around. Afterwards the special shapes go and the very same wire is
# put back on its net.

# Set aside the wire of every routed clock net; return {net wire pins ...}
# The net's pins are disconnected too while it is held: with them on a
# special net, the router's write-back of the pins' access points crashed
# after a clean route (SIGSEGV in dbITerm::setAccessPoint, run top_late_9d).
proc freeze_clock_wires {} {
  set block [ord::get_db_block]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [odb::dbWirePathShape_shape_get $item]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $item]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    $net setSpecial
    lappend held $net $wire $pins
  }
  utl::info FLW 995 "[expr {[llength $held] / 3}] clock nets held with $shapes shapes as special wires"
  return $held
}

# Put each held wire back on its net, as it was
proc thaw_clock_wires {held} {
  foreach {net wire pins} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    $wire attach $net
  }
  utl::info FLW 996 "[expr {[llength $held] / 3}] clock nets given back their pins and their own wires"
}

# Drop the global route's guides of the held nets
# The global router routes a special net too, and the detailed router then
# stopped on the guides of the held clock nets, which no longer reach their
# pins (DRT-0218 on clk, run top_late_9d). Without guides the detailed router
# leaves the special nets as they are.
proc drop_clock_guides {held} {
  foreach {net wire pins} $held {
    $net clearGuides
  }
  utl::info FLW 997 "route guides of [expr {[llength $held] / 3}] held clock nets dropped"
}
