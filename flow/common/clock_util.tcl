# Clock tree helpers

# Return the instance that drives a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the nets from a tree net up to the root through buffers, or {} if a
# clock gate or inverter lies between them
proc path_to_root {net root} {
  set path [list $net]
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    lappend path $net
  }
  return $path
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Return the flops behind a port: those whose data pin an input reaches through
# buffers, or whose output reaches an output port through buffers and inverters
proc port_flops {bterm} {
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    } else {
      set inst [net_driver $net]
      if {$inst eq ""} {
        continue
      }
      if {[is_flop $inst]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm A] getNet]
      }
    }
  }
  return $flops
}

# Return the first cell above a tree net that is not a buffer (the clock
# gate or the port's net), as the name of the net it drives
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Hang each register clock pin that stands more than reach (um) from its leaf
# buffer on the nearest leaf of the same tree (below the same clock gate)
# whose buffer is within reach, and return the nets that changed
proc clock_sinks_in_reach {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  # Leaves: clock nets driven by a buffer whose loads are all register clock pins
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_flop [$iterm getInst]]} {
        set sinks 0
        break
      }
    }
    if {!$sinks} continue
    lassign [$driver getLocation] x y
    dict lappend leaves [tree_root $net] [list $net $x $y]
  }
  set changed {}
  dict for {root nets} $leaves {
    foreach entry $nets {
      lassign $entry net x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - px py
        if {abs($px - $x) + abs($py - $y) <= $limit} continue
        set best ""
        set best_reach $limit
        foreach other $nets {
          lassign $other candidate ox oy
          set d [expr {abs($px - $ox) + abs($py - $oy)}]
          if {$candidate ne $net && $d <= $best_reach} {
            set best $candidate
            set best_reach $d
          }
        }
        if {$best eq ""} {
          utl::warn FLW 966 "clock pin [$iterm getName] stands [expr {(abs($px - $x) + abs($py - $y)) / $dbu}] um from its leaf buffer, with no other leaf of its tree within $reach um"
          continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend changed [$net getName] [$best getName]
        utl::info FLW 965 "clock pin [$iterm getName] moved from [$net getName] to [$best getName], [expr {$best_reach / $dbu}] um from its buffer"
      }
    }
  }
  return [lsort -unique $changed]
}

# Return the clock trunk: the nets from the clock port down to each band's
# tap buffer (clock_tap_*) and to each partition's clock pin, through buffers
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
  set starts {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      lappend starts [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          lappend starts $net
        }
      }
    }
  }
  set trunk {}
  foreach net $starts {
    set path [path_to_root $net $root]
    if {![llength $path]} {
      utl::warn FLW 967 "clock net [$net getName] does not reach the clock port through buffers alone"
      continue
    }
    foreach step $path {
      dict set trunk [$step getName] $step
    }
  }
  return [dict values $trunk]
}

# Give each trunk net the trunk's non-default rule, and return the names of
# those that did not have it yet, whose wires must be routed again
proc clock_trunk_ndr {} {
  set block [ord::get_db_block]
  set name $::env(CLOCK_TRUNK_NDR)
  if {[$block findNonDefaultRule $name] eq "NULL"} {
    create_ndr -name $name -spacing $::env(CLOCK_TRUNK_NDR_SPACING)
  }
  set rule [$block findNonDefaultRule $name]
  set changed {}
  foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $rule
    lappend changed [$net getName]
  }
  return $changed
}
