# Top ECO: clock balance on extracted parasitics

source $::env(FLOW_COMMON)/eco_util.tcl
source $::env(FLOW_COMMON)/clock_util.tcl

eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "after routing"
remove_fillers
set before [eco_snapshot]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read each register's clock arrival and their mean
# The port budgets and the skew bar at the registers at ports both count from
# the mean arrival over every register of the top. The placement estimates
# that the tree stage padded against read the south band's tree about 50 ps
# later than it came out once routed (run top_route_7), so the registers at
# ports are balanced again here, on the routed wires.
proc arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [string map {\\ {}} [sta::get_full_name $pin]] [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
  }
  return $found
}

proc report_ports {label arrival ports} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  set worst 0.0
  set over 0
  dict for {name -} $ports {
    if {![dict exists $arrival $name]} continue
    set off [expr {abs([dict get $arrival $name] - $mean)}]
    set worst [expr {max($worst, $off)}]
    incr over [expr {$off > $::env(CLOCK_PORT_SKEW)}]
  }
  utl::info FLW 960 [format "%s: mean arrival %.1f ps at %s, registers at ports up to %.1f ps from it, %d over %.1f ps" \
    $label $mean $::env(ECO_CORNER) $worst $over $::env(CLOCK_PORT_SKEW)]
  return $mean
}

# Find the registers at ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni [list $::env(CLOCK_PORT) scan_en]} {
    foreach flop [port_flops $bterm] {
      dict set ports [string map {\\ {}} [$flop getName]]/CLK 1
    }
  }
}
set arrival [arrivals]
set mean [report_ports "after routing" $arrival $ports]

# Balance the bands at their trunks
# Each band's trunk carries its whole tree, and its wire alone can move the
# band against the others: given their spacing rule and routed again, the
# east band's trunk lost 28 fF and 47 ps at SS, the east band's registers
# came 54 ps before the mean, and the one round of leaf padding that followed
# left -52.9 ps of setup at SS on the row registers, which are on the east
# band's tree but at no port (run top_route_15). Each band whose mean arrival
# trails the latest band's by more than half a delay step gets delay buffers
# between its trunk buffer and the chain ahead of it, beside the trunk
# buffer, where the partitions' feeds do not hang.
proc tap_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return [string range [$driver getName] 10 end]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
proc band_means {arrival} {
  set block [ord::get_db_block]
  set sums {}
  set counts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set band ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {![dict exists $arrival $name]} continue
      if {$band eq ""} {
        set band [tap_of $net]
        if {$band eq ""} break
      }
      dict incr counts $band
      dict set sums $band [expr {([dict exists $sums $band] ? [dict get $sums $band] : 0.0) + [dict get $arrival $name]}]
    }
  }
  set means {}
  dict for {band count} $counts {
    dict set means $band [expr {[dict get $sums $band] / $count}]
    utl::info FLW 952 [format "%s band: %d registers, mean arrival %.1f ps at %s" $band $count \
      [dict get $means $band] $::env(ECO_CORNER)]
  }
  return $means
}
set means [band_means $arrival]

# Return the first name STEM<n> that no cell and no net (STEM<n>_net) has yet
# The first and the last round both add delay buffers, and a name that the
# first round gave stops the last round's dbInst_create (it returns NULL):
# round 10 of the third clean build ended so on clock_trunk_east_eco1.
proc unused_name {block stem} {
  set n 1
  while {[$block findInst $stem$n] ne "NULL" || [$block findNet ${stem}${n}_net] ne "NULL"} {
    incr n
  }
  return $stem$n
}
set latest -1e9
foreach band_mean [dict values $means] {
  set latest [expr {max($latest, $band_mean)}]
}
set step $::env(CLOCK_DELAY_STEP)
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set trunk_added 0
set trunk_nets {}
dict for {band band_mean} $means {
  set stages [expr {int(round(($latest - $band_mean) / $step))}]
  if {$stages < 1} continue
  set trunk [$block findInst clock_trunk_$band]
  if {$trunk eq "NULL"} {
    utl::error FLW 953 "no trunk buffer clock_trunk_$band for the $band band"
  }
  set input [$trunk findITerm A]
  set chain [$input getNet]
  lappend trunk_nets [$chain getName]
  $input disconnect
  lassign [$trunk getLocation] x y
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name [unused_name $block clock_trunk_${band}_eco]
    set inst [odb::dbInst_create $block $delay_master $name]
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    [$inst findITerm A] connect $chain
    [$inst findITerm Y] connect $next
    $inst setLocation $x [expr {$y - int(0.27 * $dbu) * $stage}]
    $inst setPlacementStatus PLACED
    set chain $next
  }
  $input connect $chain
  incr trunk_added $stages
}
utl::info FLW 951 "Bands balanced at their trunks with $trunk_added delay buffers"
if {$trunk_added} {
  set arrival [arrivals]
  set mean [report_ports "after the bands' balance" $arrival $ports]
  band_means $arrival
}

# Pad each leaf net whose earliest register at a port leads the mean
# A leaf gets as many delay buffers at its head as bring that register within
# CLOCK_ECO_TOLERANCE of the mean, and never so many that the leaf's latest
# register passes the mean by more than the tolerance.
set tolerance $::env(CLOCK_ECO_TOLERANCE)
set padded 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] isBlock]} continue
  set loads {}
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $arrival $name]} continue
    lappend loads $iterm
    set high [expr {max($high, [dict get $arrival $name])}]
    if {[dict exists $ports $name]} {
      set low [expr {min($low, [dict get $arrival $name])}]
    }
  }
  if {$low > 1e8} continue
  set stages [expr {min(int(ceil(($mean - $tolerance - $low) / $step)), \
    int(floor(($mean + $tolerance - $high) / $step)))}]
  if {$stages < 1} continue

  # Move the registers behind a chain of delay buffers beside the driver
  lassign [$driver getLocation] x y
  set stem [string map {\\ {} . _ / _ \[ _ \] _} [$net getName]]_eco
  set chain $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name [unused_name $block $stem]
    set inst [odb::dbInst_create $block $delay_master $name]
    set next [odb::dbNet_create $block ${name}_net]
    $next setSigType CLOCK
    [$inst findITerm A] connect $chain
    [$inst findITerm Y] connect $next
    $inst setLocation $x [expr {$y + int(0.27 * $dbu) * $stage}]
    $inst setPlacementStatus PLACED
    set chain $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain
  }
  incr added $stages
  incr padded
}
utl::info FLW 961 "Early leaves: $padded nets padded with $added delay buffers"

# Hang each late leaf one level higher
# The north band's leaves of client and pass_out registers came up to 58 ps
# after the mean (run top_route_7), and no padding elsewhere moves a mean of
# about 9,000 registers that far. Such a leaf's buffer is fed from the net
# above its parent buffer, which takes that buffer's delay off its registers,
# where that does not take the leaf's earliest register more than the
# tolerance before the mean.
proc pin_time {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e12}]
}
set lifted 0
set freed {}
set parents {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {![dict exists $arrival $name]} continue
    set low [expr {min($low, [dict get $arrival $name])}]
    if {[dict exists $ports $name]} {
      set high [expr {max($high, [dict get $arrival $name])}]
    }
  }
  if {$high < $mean + $tolerance} continue
  set parent_net [[$driver findITerm A] getNet]
  set parent [net_driver $parent_net]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
  set grand_net [[$parent findITerm A] getNet]
  if {$grand_net eq "NULL"} continue
  set gain [expr {[pin_time [$driver findITerm A]] - [pin_time [$parent findITerm A]]}]
  if {$low - $gain < $mean - $tolerance} continue
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $grand_net
  lappend freed [$parent_net getName] [$grand_net getName]
  dict set parents [$parent getName] $parent
  dict set feeders [[net_driver $grand_net] getName] [$parent getMaster]
  incr lifted
}
utl::info FLW 962 "Late leaves: $lifted nets fed one level higher"

# Give each buffer that now feeds lifted leaves at least the strength of the
# parent it stands in for
# The net above a parent can be driven by one of the tree's delay buffers (a
# BUFx4): in run top_route_9c nine lifted leaf buffers over 62 um hung on
# one, and their coded registers came 48.0 ps after the mean at FF against
# the bar of 47.1. Made a BUFx8 like the parent, it brought them to 41.8.
set upsized 0
dict for {name master} [expr {[info exists feeders] ? $feeders : {}}] {
  set feeder [$block findInst $name]
  if {[[$feeder getMaster] getName] eq $::env(CLOCK_DELAY_BUFFER) && [$master getName] ne $::env(CLOCK_DELAY_BUFFER)} {
    $feeder swapMaster $master
    incr upsized
  }
}
utl::info FLW 959 "$upsized delay buffers that feed lifted leaves given their parent's master"

# Remove the parent buffers left with no load
# A net with its driver alone gets no route guide, and detailed routing then
# stops on the driver's pin (DRT-0222).
set removed 0
foreach {name parent} $parents {
  set net [[$parent findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {!$loads} {
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 963 "$removed parent buffers left without load removed"

# Place the delay buffers and free the nets they touch
eco_legalize $before [lsort -unique [concat $freed $trunk_nets]]
report_ports "after padding, before routing" [arrivals] $ports
write_db $::env(ECO_OUT)
