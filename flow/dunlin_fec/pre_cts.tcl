# Clock trunks of the top

# The top's registers lie in a ring around the partitions: the north band, the
# east column and the south band. An H-tree over the whole die put its branch
# points over the partitions, where no buffer can stand, and its legalized
# levels ran between the bands and back, which gave about 1 ns of insertion
# and 260 ps of spread (run top_cts_skew). Each band therefore gets a tree of
# its own, rooted at a tap buffer at its registers' centroid and fed straight
# from the clock port by a trunk buffer, and the tree builder is told to build
# only those trees and the clock gates' (-clk_nets).

# Take the partitions' clock pins off the net
source $::env(FLOW_COMMON)/pre_cts.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(CLOCK_PORT)]
set root [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]

# Find the partitions' extent
set north -1
set south 1e12
set east -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set north [expr {max($north, [$box yMax])}]
    set south [expr {min($south, [$box yMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
}
set middle [expr {($north + $south) / 2}]

# Sort the clock sinks into the bands
# The coded output registers join the east band wherever their strip lies,
# together with the payload delay line and the parity that feed them. On the
# south band's tree, which then spanned the die, their capture clock came late
# against the east column's launch, and the first global route read -80 ps of
# hold and 63 ns of total hold miss, against 8 ns with the registers in the
# east column (runs top_route_6 and top_route_5).
set sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set group [$inst getGroup]
  if {$x >= $east || ($group ne "NULL" && [$group getName] eq "coded_out")} {
    set band east
  } elseif {$y >= $middle} {
    set band north
  } else {
    set band south
  }
  dict lappend sinks $band $iterm
}

# Build each band's trunk and tap, and move its sinks to the tap
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set clock_nets {}
set offset 0
dict for {band iterms} $sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_x [expr {$sum_x / [llength $iterms]}]
  set tap_y [expr {$sum_y / [llength $iterms]}]

  set trunk [odb::dbInst_create $block $trunk_master clock_trunk_$band]
  set trunk_net [odb::dbNet_create $block clock_trunk_${band}_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $root
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$port_x + $offset}] [expr {[$core yMax] - int(2.0 * $dbu)}]
  $trunk setPlacementStatus PLACED
  incr offset [expr {int(1.0 * $dbu)}]

  set tap [odb::dbInst_create $block $tap_master clock_tap_$band]
  set tap_net [odb::dbNet_create $block clock_$band]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED

  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend clock_nets [$tap_net getName]
  utl::info FLW 915 [format "%s band: %d clock sinks on a tap at (%.1f, %.1f) um" $band [llength $iterms] \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
}

# List the clock gates' output nets, which get trees of their own
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build only the bands' and the clock gates' trees
# The tree builder reads -clk_nets as names separated by spaces.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
