# Timing repair once the clock tree is built

source $::env(FLOW_COMMON)/clock_util.tcl

set block [ord::get_db_block]
set root $::macro_clock_root
if {$root eq "NULL"} {
  set root [[$block findBTerm $::env(CLOCK_PORT)] getNet]
}

# Find the ungated leaf nets of the register tree, with their root paths
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set path [path_to_root $net $root]
  if {[llength $path] > 1} {
    lappend leaves [list [net_driver $net] $path]
  }
}
utl::info FLW 912 "[llength $leaves] ungated leaf nets on the register tree"

# Hang each macro clock pin on the tree through a buffer of its own, fed from
# MACRO_CLOCK_LEVELS buffers above the leaf nearest to it
# A macro clocked ahead of its registers gains hold margin on its inputs, which
# need 50 ps at every corner. The buffer keeps the macro's 25 fF clock pin and
# its wire off the tree's upper nets, which it would slow.
set levels $::env(MACRO_CLOCK_LEVELS)
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set nearest 1e30
  foreach leaf $leaves {
    lassign $leaf driver path
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $path
    }
  }
  set net [lindex $best [expr {min($levels, [llength $best] - 1)}]]
  set name [string map {. _ / _} "${inst_name}_${pin_name}"]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set local [odb::dbNet_create $block "${name}_net"]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local
  $iterm connect $local
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {min($y, [$core yMax] - [$buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 913 [format "%s/%s buffered from %s, %d levels above a leaf %.1f um away" \
    $inst_name $pin_name [$net getName] $levels [expr {$nearest / 1000.0}]]
}

# Clock the leaves of the port registers early, by skipping buffers above them
# The budgets count from the mean clock arrival, and an input holds for only
# 20 ps after it, so a port register clocked later needs hold buffers on its
# input or loses setup on its output.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni [list $::env(CLOCK_PORT) scan_en]} {
    foreach flop [port_flops $bterm] {
      dict set ports [$flop getName] 1
    }
  }
}
set levels $::env(PORT_CLOCK_LEVELS)
set moved 0
foreach leaf $leaves {
  lassign $leaf driver path
  set flops 0
  set port 0
  foreach iterm [[lindex $path 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_flop $inst]} {
      incr flops
      incr port [dict exists $ports [$inst getName]]
    }
  }
  if {$levels > 0 && 2 * $port >= $flops && [llength $path] > $levels + 1} {
    [$driver findITerm A] connect [lindex $path [expr {$levels + 1}]]
    incr moved
  }
}
utl::info FLW 914 "[dict size $ports] port registers, $moved of their leaves clocked $levels buffers early"

# Give the far sinks of a leaf a buffer of their own, next to them
# The tree builder's H-tree can hang a few flops on a leaf far away when a gated
# branch spans a tall region, and their clock slew then breaks the limit. Only
# levels that set CLOCK_SINK_REACH_UM do this.
if {[info exists ::env(CLOCK_SINK_REACH_UM)]} {
  set reach [expr {$::env(CLOCK_SINK_REACH_UM) * [$block getDbUnitsPerMicron]}]
  set far_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
          lappend far $iterm
        }
      }
    }
    if {[llength $far]} {
      lappend far_leaves [list $driver $far]
    }
  }

  # Feed each group from the net above its leaf, so that it keeps its depth
  set rehung 0
  set index 0
  foreach leaf $far_leaves {
    lassign $leaf driver far
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "clkbuf_far_[incr index]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set local [odb::dbNet_create $block "${name}_net"]
    $local setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $local
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $local
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr rehung [llength $far]
    utl::info FLW 915 "[llength $far] clock sinks of [$driver getName] moved to $name"
  }
  utl::info FLW 916 "$rehung clock sinks over $::env(CLOCK_SINK_REACH_UM) um from their leaf buffer rehung"
  global_connect
}

# Read the SDC again, so that the port budgets count from the clock's mean arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
# The slice takes about 1,900 hold buffers, over the default limit of 20% of
# the instances. With both corners in this session the repair overshoots on
# the inputs, which flow/fec_slice/eco_input_hold.tcl trims after routing.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
