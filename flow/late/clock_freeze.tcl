# Clock wires held through an ECO's detailed routing
#
# The late change freezes the clock tree, its wires included, but the
# detailed router rips up what lies in each window it repairs, clock nets
# too: the first trial of the top's revision rerouted 22 clock nets (run
# record *Top level: late change trial*).
#
# The detailed router reroutes a net only inside that net's global-route
# guides. A clock net that keeps its pins and its wire but has no guides is
# therefore left as it is, while it stays an ordinary routed net that the
# router checks new wires against under the full rule set. On the sequencer's
# finished database, with the guides of its 195 routed clock nets dropped and
# the wires of 100 signal nets beside its registers destroyed, three rounds of
# detailed routing left every clock net's wire point for point as it was
# (run record *Late revision: clock nets held by withholding their guides*).
#
# An earlier hold made each clock net special, its shapes special wires and
# its pins disconnected (run top_late_9d). The router checks special wires
# with fewer rules than ordinary ones (no corner spacing, no end-of-line
# keep-out), and 69 such violations between new signal wires and held clock
# wires were left at sign-off.

# Routed clock nets, whose wires the revision keeps
proc routed_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# A signature of a net's wire: its points and vias in the order written
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set signature {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend signature [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      lappend signature via
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
              || $op == $odb::dbWireDecoder_SHORT} {
      lappend signature path
    }
  }
  return $signature
}

# Record each routed clock net's wire; return {net signature wire ...}
# The router writes every net that it read back into the database, and a
# clock net with a non-default rule then lost the TAPER marks of its paths at
# the pins (11 nets in the first run, whose points and vias stayed the same,
# run top_late_9d_guides2). So the net's own wire is set aside, detached,
# while a copy of it stands in for the router, and is put back afterwards.
proc freeze_clock_wires {} {
  set held {}
  foreach net [routed_clock_nets] {
    set signature [wire_signature $net]
    set wire [$net getWire]
    $wire detach
    set copy [odb::dbWire_create $net]
    $copy append $wire
    if {[wire_signature $net] ne $signature} {
      utl::error FLW 994 "the copy of [$net getName]'s wire differs from it"
    }
    lappend held $net $signature $wire
  }
  utl::info FLW 995 "[expr {[llength $held] / 3}] routed clock nets held with their pins, their wires copied"
  return $held
}

# Drop the global route's guides of the held nets, after the global route
# and before the detailed route
proc drop_clock_guides {held} {
  foreach {net signature wire} $held {
    $net clearGuides
  }
  utl::info FLW 997 "route guides of [expr {[llength $held] / 3}] held clock nets dropped"
}

# Stop if the router changed any held clock net's wire, else put each net's
# own wire back in place of its copy
proc check_clock_wires {held} {
  set changed {}
  foreach {net signature wire} $held {
    if {[wire_signature $net] ne $signature} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    utl::error FLW 996 "[llength $changed] clock nets rerouted: [lrange $changed 0 9]"
  }
  foreach {net signature wire} $held {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
  }
  utl::info FLW 996 "[expr {[llength $held] / 3}] clock nets with their wires unchanged, their own wires put back"
}

# Route the open nets with every clock wire held
# A pin without access point (DRT-1231) stops the router: its cell's signal
# nets lose their wires and the route runs again, up to ECO_ACCESS_RETRIES
# times. The pins are read from the session's log (log).
proc late_route {drc_out log} {
  set block [ord::get_db_block]
  set held [freeze_clock_wires]
  global_route {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  drop_clock_guides $held
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_out -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1} message]} {
      break
    }
    set pins [eco_access_failures $log]
    if {$attempt >= [eco_env ECO_ACCESS_RETRIES 0] || ![llength $pins]} {
      error $message
    }
    foreach pin $pins {
      foreach iterm [[$block findInst [file dirname $pin]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    utl::warn FLW 987 "Detailed route stopped on pins without access point ($pins), routing again"
  }
  check_clock_wires $held
}
