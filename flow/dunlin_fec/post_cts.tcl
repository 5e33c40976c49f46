# Clock balance and timing repair at the top

# Each band's tree (pre_cts.tcl) and each clock gate's tree comes out with its
# own insertion delay, and the partitions' clock pins are still off the net.
# This hook first pads the early branches with delay buffers, from the root
# down, until every branch's registers meet its latest sibling's mean. It
# then feeds each partition from the net of the tree from which the
# partition's registers come closest to the top's mean arrival, as its
# abstract gives their insertion delay. Tapping the tree rather than the port
# keeps the common clock path long, which cuts the derate between the two
# sides of a path.
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

set ::views {slow SS fast FF}
set ::feed_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set ::dbu [$block getDbUnitsPerMicron]
set ::pitch [expr {int($::env(PARTITION_CLOCK_PITCH) * $::dbu)}]
set ::partition_views {}
foreach view $::env(PARTITION_VIEWS) {
  dict set ::partition_views [file tail $view] $view
}

# Return {slow ps fast ps}, a partition's insertion delay: the mean clock
# arrival at its registers, which its abstract step wrote beside its views
proc partition_insertion {master} {
  set found {}
  foreach corner {slow fast} {
    set path [dict get $::partition_views $master]_[dict get $::views $corner].insertion
    if {![file exists $path]} {
      utl::error FLW 940 "$master: no insertion delay at $path"
    }
    set file [open $path]
    dict set found $corner [string trim [read $file]]
    close $file
  }
  return $found
}

# Return {clock-pin-name {corner ps ...}} for every register of the top
# Names are compared without the escapes that the database keeps.
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict set found [string map {\\ {}} [sta::get_full_name $pin]] $corner [expr {$seconds * 1e12}]
      }
    }
  }
  return $found
}

# Return {corner ps ...}, the mean over a list of registers' clock pins
proc mean_arrival {latencies names} {
  set found {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $latencies $name $corner]}]
    }
    dict set found $corner [expr {$sum / max(1, [llength $names])}]
  }
  return $found
}

# Return {corner ps ...}, the rising clock's arrival at a pin
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    utl::error FLW 941 "$name: no core_clk arrival"
  }
  set found {}
  dict for {corner seconds} [dict get $times core_clk] {
    dict set found $corner [expr {$seconds * 1e12}]
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return 1 if a net reaches the root through buffers alone
proc ungated {net root} {
  while {$net ne $root} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set core [$block getCoreArea]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
  return $net
}

# Build a feed from a tap net to a sink's clock pin: delay buffers at the tap,
# then one repeater every PARTITION_CLOCK_PITCH, the last at the pin. Return
# the feed's instances.
proc build_feed {iterm tap from_x from_y delays} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name [string map {\\ {} . _ / _ \[ _ \] _} [[$iterm getInst] getName]]_clock
  set made {}
  set net $tap
  for {set stage 1} {$stage <= $delays} {incr stage} {
    set net [add_buffer $::delay_master ${name}_delay$stage $net $from_x \
      [expr {$from_y - int(0.27 * $::dbu) * $stage}]]
    lappend made [$block findInst ${name}_delay$stage]
  }
  set span [expr {abs($pin_x - $from_x) + abs($pin_y - $from_y)}]
  set stages [expr {max(1, int(ceil(double($span) / $::pitch)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {int($from_x + ($pin_x - $from_x) * $fraction)}]
    set y [expr {int($from_y + ($pin_y - $from_y) * $fraction)}]
    set net [add_buffer $::feed_master ${name}_feed$stage $net $x $y]
    lappend made [$block findInst ${name}_feed$stage]
  }
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  return $made
}

proc remove_feed {made} {
  foreach inst $made {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Return the larger miss, at the slow and the fast corner, of a sink's own
# registers against the mean
proc balance_error {iterm insertion mean} {
  set worst 0.0
  set arrival [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  foreach corner {slow fast} {
    set miss [expr {[dict get $arrival $corner] + [dict get $insertion $corner] - [dict get $mean $corner]}]
    set worst [expr {max($worst, abs($miss))}]
  }
  return $worst
}

# Feed one sink from the latest tap that balances it
# A trial feed from the earliest tap gives the feed's delay per um beyond its
# last buffer (CLOCK_FEED_FIXED). Taps whose estimated arrival at the pin lies
# within CLOCK_TAP_WINDOW below the target at the slow corner are then tried
# from the latest down, since a later tap shares more of the tree with the
# top's registers. The first within CLOCK_BALANCE_TOLERANCE at both corners is
# kept, or else the best of CLOCK_TAP_TRIALS, and delay buffers are then added
# at the tap while they bring the worse corner closer.
proc balance_sink {iterm insertion mean taps} {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set target [expr {[dict get $mean slow] - [dict get $insertion slow]}]
  lassign [$iterm getAvgXY] found pin_x pin_y

  lassign [lindex $taps 0] net time x y
  set made [build_feed $iterm $net $x $y 0]
  set direct [dict get [pin_arrival $pin_name] slow]
  set span [expr {max(1.0, (abs($pin_x - $x) + abs($pin_y - $y)) / double($::dbu))}]
  set per_um [expr {max(0.0, $direct - $time - $::env(CLOCK_FEED_FIXED)) / $span}]
  remove_feed $made

  set ranked {}
  foreach tap $taps {
    lassign $tap net time x y
    set estimate [expr {$time + $::env(CLOCK_FEED_FIXED) + $per_um * (abs($pin_x - $x) + abs($pin_y - $y)) / double($::dbu)}]
    if {$estimate <= $target + $::env(CLOCK_DELAY_STEP) / 2.0 && $estimate >= $target - $::env(CLOCK_TAP_WINDOW)} {
      lappend ranked $tap
    }
  }
  set best 1e9
  foreach tap [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$::env(CLOCK_TAP_TRIALS) - 1}]] {
    lassign $tap tap_net tap_time tap_x tap_y
    set trial [build_feed $iterm $tap_net $tap_x $tap_y 0]
    set arrival [dict get [pin_arrival $pin_name] slow]
    set error [balance_error $iterm $insertion $mean]
    remove_feed $trial
    if {$arrival <= $target + $::env(CLOCK_DELAY_STEP) / 2.0 && $error < $best} {
      set best $error
      lassign [list $tap_net $tap_time $tap_x $tap_y] net time x y
      if {$error <= $::env(CLOCK_BALANCE_TOLERANCE)} {
        break
      }
    }
  }
  if {$best == 1e9} {
    lassign [lindex $taps 0] net time x y
  }
  set made [build_feed $iterm $net $x $y 0]

  set delays 0
  set error [balance_error $iterm $insertion $mean]
  while {$delays < $::env(CLOCK_DELAY_STAGES_MAX)} {
    remove_feed $made
    set made [build_feed $iterm $net $x $y [expr {$delays + 1}]]
    set next [balance_error $iterm $insertion $mean]
    if {$next >= $error} {
      remove_feed $made
      set made [build_feed $iterm $net $x $y $delays]
      break
    }
    incr delays
    set error $next
  }
  utl::info FLW 943 [format "%s fed from %s (%.1f ps) through %d delay buffers: worst corner %.1f ps off" \
    $pin_name [$net getName] $time $delays $error]
  return $made
}

# Return the clock cells that a tree net drives, with their output nets
proc tree_children {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend found [list $iterm $output]
    }
  }
  return $found
}

# Return the clock pins of the registers on a net and below it
proc tree_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [dict exists $::latencies $name]} {
      lappend names $name
    }
  }
  foreach child [tree_children $net] {
    lappend names {*}[tree_registers [lindex $child 1]]
  }
  return $names
}

# Pad each child branch of a net whose registers come earlier than its latest
# sibling's, then go down into every child. Registers on the net itself count
# as a sibling that cannot be padded. Return the number of buffers added.
proc balance_branches {net step} {
  set groups {}
  set direct {}
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [dict exists $::latencies $name]} {
      lappend direct $name
    }
  }
  if {[llength $direct]} {
    lappend groups [list {} [mean_arrival $::latencies $direct]]
  }
  set children [tree_children $net]
  foreach child $children {
    set names [tree_registers [lindex $child 1]]
    if {[llength $names]} {
      lappend groups [list [lindex $child 0] [mean_arrival $::latencies $names]]
    }
  }
  set target -1e9
  foreach group $groups {
    set target [expr {max($target, [dict get [lindex $group 1] slow])}]
  }
  set added 0
  foreach group $groups {
    lassign $group iterm mean
    set stages [expr {int(round(($target - [dict get $mean slow]) / $step))}]
    if {$iterm eq "" || $stages < 1} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set name [string map {\\ {} . _ / _ \[ _ \] _} [[$iterm getInst] getName]]_skew
    set input [$iterm getNet]
    $iterm disconnect
    set chain $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set chain [add_buffer $::delay_master ${name}$stage $chain $x [expr {$y + int(0.27 * $::dbu) * $stage}]]
    }
    $iterm connect $chain
    incr added $stages
  }
  foreach child $children {
    incr added [balance_branches [lindex $child 1] $step]
  }
  return $added
}

# Split long tree nets
# The tree builder gave each FIFO entry's gate, whose bank spans the north
# band, levels in which one buffer drives up to 15 leaf buffers over 200 um.
# One such net was routed 45% longer than its placement estimate, and its
# leaves came 56 ps later at the fast corner than the padding had allowed
# for (run top_route_4). Each tree net whose loads spread wider than
# CLOCK_NET_SPAN is therefore cut into groups along its long side, each
# driven by a copy of the net's driver at the group's centre. Leaf nets, which
# drive registers, are held to the shorter CLOCK_LEAF_SPAN: a FIFO entry's
# leaf of 20 registers over 59 um read 111.9 ps of clock slew at TT against
# the 60 ps limit (run top_route_7).
set span_limit [expr {int($::env(CLOCK_NET_SPAN) * $::dbu)}]
set leaf_limit [expr {int($::env(CLOCK_LEAF_SPAN) * $::dbu)}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set split 0
foreach net $clock_nets {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  set limit $span_limit
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set limit $leaf_limit
      }
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set groups [expr {int(ceil(double(max($width, $height)) / $limit))}]
  if {$groups < 2} {
    continue
  }
  # Cut along the long side into windows of equal width, so that no group
  # spans more than the limit. Cutting into groups of equal count left one
  # FIFO register 65 um from its leaf buffer, at 79.6 ps of clock slew at TT
  # (run top_route_9c).
  set low [tcl::mathfunc::min {*}[lindex [list $xs $ys] [expr {$axis - 1}]]]
  set window [expr {double(max($width, $height)) / $groups}]
  set binned {}
  foreach load $loads {
    set group [expr {min($groups - 1, int(([lindex $load $axis] - $low) / $window))}]
    dict lappend binned $group $load
  }
  set name [string map {\\ {} . _ / _ \[ _ \] _} [$driver getName]]
  for {set group 0} {$group < $groups} {incr group} {
    if {![dict exists $binned $group]} {
      continue
    }
    set members [dict get $binned $group]
    set x [expr {int([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members])}]
    set branch [add_buffer [$driver getMaster] ${name}_split$group $net $x $y]
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr split
  }
}
estimate_parasitics -placement
utl::info FLW 947 "Split long clock nets: $split buffers"

# Start the taps at the clock port
set port [$block findBTerm $::env(CLOCK_PORT)]
set root [$port getNet]
set port_box [$port getBBox]
set taps [list [list $root 0.0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

# Pad the early branches of the tree, from the root down
set step $::env(CLOCK_DELAY_STEP)
for {set pass 1} {$pass <= 2} {incr pass} {
  set ::latencies [register_latencies]
  set added [balance_branches $root $step]
  estimate_parasitics -placement
  utl::info FLW 946 "Branch balance pass $pass: $added delay buffers"
}

# Pad the early leaf nets
# The branch padding balances means, so a band's early leaves keep their lead:
# the pass-through's input registers came 60.4 ps before the mean clock
# arrival at sign-off, against the specification's 47.1 ps for registers at
# ports (run top_route_5). Each leaf net whose earliest register comes more
# than CLOCK_LEAF_TOLERANCE before the top's mean gets delay buffers at its
# head, as many as bring that register within the tolerance without taking the
# net's latest register more than the tolerance past the mean.
proc pad_early_leaves {mean tolerance step} {
  set block [ord::get_db_block]
  set added 0
  set padded 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set loads {}
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {![dict exists $::latencies $name]} {
        continue
      }
      lappend loads $iterm
      set arrival [dict get $::latencies $name slow]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    if {![llength $loads]} {
      continue
    }
    set target [dict get $mean slow]
    set stages [expr {int(ceil(($target - $tolerance - $low) / $step))}]
    set room [expr {int(floor(($target + $tolerance - $high) / $step))}]
    set stages [expr {min($stages, $room)}]
    if {$stages < 1} {
      continue
    }
    # Move the registers behind a chain of delay buffers beside the driver
    lassign [$driver getLocation] x y
    set name [string map {\\ {} . _ / _ \[ _ \] _} [$net getName]]_lead
    set chain $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set chain [add_buffer $::delay_master ${name}$stage $chain $x [expr {$y + int(0.27 * $::dbu) * $stage}]]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $chain
    }
    incr added $stages
    incr padded
  }
  return [list $padded $added]
}

set ::latencies [register_latencies]
lassign [pad_early_leaves [mean_arrival $::latencies [dict keys $::latencies]] \
  $::env(CLOCK_LEAF_TOLERANCE) $step] padded added
estimate_parasitics -placement
utl::info FLW 948 "Early leaves: $padded nets padded with $added delay buffers"

# List the tree's nets as taps for the partitions, with their arrival and place
# The port net itself is left out, so that its load stays that of the trunks.
set taps [list]
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq "" || ![ungated $net $root]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend taps [list $net [dict get [pin_arrival [$driver getName]/Y] slow] $x $y]
}
set taps [lsort -real -index 1 $taps]
set feeds {}

# Balance the partitions against all the top's registers
# Each feed loads its tap, which moves the top's mean a little, so the
# partitions are balanced twice.
for {set pass 1} {$pass <= 2} {incr pass} {
  set latencies [register_latencies]
  set mean [mean_arrival $latencies [dict keys $latencies]]
  foreach pin $::macro_clock_pins {
    lassign $pin inst_name pin_name
    set inst [$block findInst $inst_name]
    if {[dict exists $feeds $inst_name]} {
      remove_feed [dict get $feeds $inst_name]
    }
    dict set feeds $inst_name [balance_sink [$inst findITerm $pin_name] \
      [partition_insertion [[$inst getMaster] getName]] $mean $taps]
  }
}
estimate_parasitics -placement

# Report the balance at each corner
set latencies [register_latencies]
set mean [mean_arrival $latencies [dict keys $latencies]]
set spread {}
foreach corner {slow fast} {
  set low 1e9
  set high -1e9
  dict for {name corners} $latencies {
    set low [expr {min($low, [dict get $corners $corner])}]
    set high [expr {max($high, [dict get $corners $corner])}]
  }
  utl::info FLW 944 [format "%s: top registers from %.1f to %.1f ps, mean %.1f ps" $corner $low $high [dict get $mean $corner]]
  foreach pin $::macro_clock_pins {
    lassign $pin inst_name pin_name
    set arrival [dict get [pin_arrival $inst_name/$pin_name] $corner]
    set inside [dict get [partition_insertion [[[$block findInst $inst_name] getMaster] getName]] $corner]
    utl::info FLW 945 [format "%s: %s pin %.1f + insertion %.1f = %.1f ps (%+.1f)" \
      $corner $inst_name $arrival $inside [expr {$arrival + $inside}] \
      [expr {$arrival + $inside - [dict get $mean $corner]}]]
  }
}

# Read the SDC again, so that the port budgets count from the final tree
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
# Every interface path to a partition has a long uncommon clock path on both
# sides, so the derates alone ask tens of ps of hold on each, over 13,000
# buffers at the 10 ps margin of the partitions (run top_cts_bands).
repair_timing_helper -max_buffer_percent 60
detailed_placement {*}$::env(CLOCK_LEGALIZE_ARGS)
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
