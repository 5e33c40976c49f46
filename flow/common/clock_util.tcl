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
