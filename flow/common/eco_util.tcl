# ECO helpers

# Read one corner's libraries, a database and its extracted parasitics
proc eco_read {odb spef} {
  foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
  }
  read_db $odb
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
}

# Return the placed cells by name with their masters
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Return the signal and clock nets on an instance's pins
# A resized register's clock pin moves with its new master, so its clock net
# is routed again too: left with its old wire, it stayed open at the pin
# (8 leaf clock nets of the coded registers in run top_route_7, 13 in run
# top_route_5).
proc eco_inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Legalize new and resized cells with every other cell locked, and take the
# wires off each net whose pins were added, removed or moved
# The detailed placer would otherwise move routed cells next to the new ones.
# Nets noted before the edit (extra) lose their wires too.
proc eco_legalize {before extra} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $master} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  set origins {}
  foreach inst $changed {
    dict set origins [$inst getName] [$inst getLocation]
  }
  detailed_placement {*}[expr {[info exists ::env(ECO_LEGALIZE_ARGS)] ? $::env(ECO_LEGALIZE_ARGS) : ""}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Collect the nets of the changed cells and of the cells that moved
  set nets $extra
  foreach inst $changed {
    lappend nets {*}[eco_inst_nets $inst]
  }
  # Free the nets of the cells beside each new or moved cell too, where the
  # level asks for it
  # At the top, the ECO's detailed routing stopped on a pin of an unchanged
  # register that had no access point once a new cell stood beside it
  # (DRT-1231 on u_output.coded_data[393]/SI, run top_route_7), as it does
  # on nets that were not touched. Their nets are routed again with the rest.
  if {[eco_env ECO_FREE_NEIGHBOURS 0]} {
    set gap [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours {}
    foreach inst $changed {
      set box [$inst getBBox]
      if {![dict exists $rows [$box yMin]]} continue
      foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other ne $inst && $x1 >= [$box xMin] - $gap && $x0 <= [$box xMax] + $gap} {
          dict set neighbours [$other getName] $other
        }
      }
    }
    # A long net of a neighbour keeps its wires (ECO_NEIGHBOUR_SPAN, um of its
    # pins' half perimeter; 0 for no limit). Routed again by the ECO's global
    # route, such a net can lose the upper layers that the first route gave
    # it: a 194 um crossing of S1 beside a new hold buffer went from M6 and M7
    # to M2 to M4 in a channel, and its repeater's input read 345 ps of slew at
    # SS against 320 (run top_route_17). The retries after a pin without access
    # point still free every net of such a cell.
    set span [expr {[eco_env ECO_NEIGHBOUR_SPAN 0] * [$block getDbUnitsPerMicron]}]
    set kept {}
    dict for {name other} $neighbours {
      foreach net_name [eco_inst_nets $other] {
        set box [[$block findNet $net_name] getTermBBox]
        if {$span > 0 && [$box dx] + [$box dy] > $span} {
          dict set kept $net_name 1
        } else {
          lappend nets $net_name
        }
      }
    }
    utl::info FLW 927 "[dict size $neighbours] cells beside the new or moved ones have their nets routed again, but for [dict size $kept] nets longer than [eco_env ECO_NEIGHBOUR_SPAN 0] um: [dict keys $kept]"
  }

  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 923 "[llength $changed] new or resized cells placed, $rerouted nets to reroute"
}

# Return the signal and clock nets of two pins or more that have no wires
proc eco_open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open [$net getName]
    }
  }
  return $open
}

# Return an environment variable's value, or a default where it is unset
# A level that runs one ECO round leaves the router reports at their defaults.
proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Return the nets that a router's violation report names
proc eco_drc_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Return the pins that a detailed route's log names as without access point
proc eco_access_failures {log} {
  set pins {}
  if {$log eq "" || ![file exists $log]} {
    return $pins
  }
  set file [open $log]
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
    lappend pins $pin
  }
  close $file
  return [lsort -unique $pins]
}

# Report the worst slack of the loaded corner in ps
proc eco_slack {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 924 [format "%s: worst setup %.1f ps, worst hold %.1f ps at %s" $label $setup $hold \
    $::env(ECO_CORNER)]
}

# Route the open nets, keeping the wires of all others, then fill the gaps,
# connect the supplies and write ECO_OUT
# A pin left without access point (DRT-1231) stops the detailed router. A
# second run in the same session after freeing the nets of that pin's cell
# stalled twice at the top (6,321 and 6,787 violations, runs top_route_9 and
# top_route_9b), while the same change routed in a fresh session converged
# (run top_route_9c). So the nets of the cell lose their wires, the database
# is written to ECO_RETRY_OUT, and the stage starts a new session on it
# (eco_reroute.tcl), as often as ECO_ACCESS_RETRIES allows.
proc eco_route {} {
  # A round whose sessions changed no cell and freed no wire, on a database
  # that the router left clean, has nothing to route: the router would take an
  # hour at the top and give back the same wires (round 6 of the third clean
  # build, run record *Release build*). Its database is written as it stands,
  # with the clean report of the route before it.
  set drc_in [eco_env ECO_DRC_IN ""]
  set open [eco_open_nets]
  utl::info FLW 934 "[llength $open] signal or clock nets without wires: [lrange $open 0 19]"
  if {![llength $open] && $drc_in ne "" && [file exists $drc_in] && [file size $drc_in] == 0} {
    utl::info FLW 935 "no net to route and no violation in $drc_in: detailed route skipped"
    file copy -force $drc_in [eco_env ECO_DRC_OUT $::env(ECO_DIR)/eco_drc.rpt]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(ECO_OUT)
    return
  }
  source $::env(FASTROUTE_TCL)
  # A level's own settings for the ECO's global route
  if {[eco_env ECO_ROUTE_TCL ""] ne ""} {
    source $::env(ECO_ROUTE_TCL)
  }
  global_route {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
  if {[catch {detailed_route -output_drc [eco_env ECO_DRC_OUT $::env(ECO_DIR)/eco_drc.rpt] \
        -droute_end_iter $::env(ECO_DROUTE_END_ITER) -verbose 1} message]} {
    set pins [eco_access_failures [eco_env ECO_LOG ""]]
    if {![llength $pins] || [eco_env ECO_RETRY_OUT ""] eq ""} {
      error $message
    }
    set freed 0
    foreach pin $pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "$message: no instance for $pin"
      }
      foreach name [eco_inst_nets $inst] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
    write_db $::env(ECO_RETRY_OUT)
    utl::warn FLW 928 "Detailed route stopped on pins without access point ($pins): $freed nets freed, written to $::env(ECO_RETRY_OUT) for a fresh session"
    return
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(ECO_OUT)
}
