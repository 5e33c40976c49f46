# Scan chains by location

source $::env(FLOW_COMMON)/scan_util.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 905 "$total scan flops for $chains chains"
}

# Return the net on an instance pin, made if the pin has none
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Cut the core into one upright band a chain, equal in flops, west to east
# Each chain runs south through the west half of its band and back north through
# the east half, so that both of its ends lie next to the scan ports on the north
# edge and the long legs are flop to flop, with a whole cycle.
set flops [lsort -integer -index 1 $flops]
for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr {$c * $total / $chains}] [expr {($c + 1) * $total / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $band $half end]]
  set order [concat $south $north]

  # Feed the chain from its scan input
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$c"]
    $scan_in connect $net
  }

  # Link each flop's SI to the QN before it
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN "[$inst getName]_qn"]
  }

  # End the chain on its scan output, in place of the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect

    # Remove the tie with its net, which keeps the port's name and would drive it again in the netlist
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net

  # Buffer both scan ports
  buffer_port $scan_in $port_buffer
  buffer_port $scan_out $port_buffer
  utl::info FLW 906 "Scan chain $c: [llength $order] flops"
}

# Remove the ties and port buffers that drove the scan outputs
eliminate_dead_logic

# Tie the supplies of the cells that placement and stitching added
global_connect
