# Top scan chains, stitched by clock group

source $::env(FLOW_COMMON)/scan_util.tcl

# Top chain c runs from scan_in[c] through chain c of S0, S1, SEQ, S2 and S3,
# which the RTL already joins, and then through the top's own flops to
# scan_out[c]. The top's flops go behind u_slice3/scan_out[c] rather than
# ahead of u_slice0/scan_in[c], so that every partition input keeps the RTL's
# net and equivalence compares it. Only the scan_out ports are rewired.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set stripe [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set die_top [[$block getDieArea] yMax]

# Find the partitions' extent, which splits the top's ungated flops into the
# same bands as the clock trees (pre_cts.tcl)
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

# Group the flops by the clock tree that will reach them
# A flop behind a clock gate joins its gate's group, any other its band's.
# The coded output registers are on the east band's tree wherever their strip
# lies (pre_cts.tcl), so they join the east group.
# Consecutive flops of one group share most of their clock path, so the shift
# path between them needs little hold repair. A snake of 5.4 um stripes from
# the north edge down orders each group.
set groups {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    set gate ""
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gate [$clock getName]
        }
    }
    set region [$inst getGroup]
    if {$gate ne ""} {
        set group $gate
    } elseif {$x >= $east || ($region ne "NULL" && [$region getName] eq "coded_out")} {
        set group east
    } elseif {$y >= $middle} {
        set group north
    } else {
        set group south
    }
    set stripe_index [expr {($die_top - $y) / $stripe}]
    dict lappend groups $group [list $stripe_index [expr {$stripe_index % 2 ? -$x : $x}] $inst]
}

# Take the bands first and the gated groups by name, so that the chain moves
# from the south band through the east column to the north band, where the
# gated banks lie
set order {}
foreach group [list south east north {*}[lsort [dict keys $groups]]] {
    if {[dict exists $groups $group] && $group ni $order} {
        lappend order $group
    }
}
set flops {}
foreach group $order {
    set ranked [lsort -integer -index 1 [dict get $groups $group]]
    set ranked [lsort -integer -index 0 $ranked]
    lappend flops {*}[lmap entry $ranked {lindex $entry 2}]
    utl::info FLW 929 [format "Scan group %s: %d flops" $group [llength $ranked]]
}
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 926 "$total scan flops for $chains chains"
}

# Find the last partition of every chain
set last_slice ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_slice"} continue
    if {$last_slice eq "" || [string compare [$inst getName] [$last_slice getName]] > 0} {
        set last_slice $inst
    }
}

# Reserve each chain's last flop: the top flop nearest its scan_out pin
# The functional mode times scan_out at 400 ps from the chain's last flop.
# Cut from the group order alone, chains 1 and 2 lay wholly in the east
# column, and their last flop stood 350 to 430 um from its pin on the west
# edge: scan_out[2] missed by 173 ps (run top_route_5). Each chain therefore
# ends on a flop of its own near its pin, after a long shift link, which the
# functional mode times at the full period. The reset pipeline's flops are
# left out, since no chain may end on a synchronizer's first stage.
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set nearest -1
    set best -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        if {[string match {u_reset.*} [$flop getName]]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    lappend tails [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
    utl::info FLW 933 [format "Scan chain %d ends on %s, %.1f um from its pin" $chain \
        [[lindex $tails end] getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
set total [llength $flops]

# Stitch each chain's share between the slice and scan_out[c]
# Placement has buffered the ports by now, so the chain's last flop drives the
# port buffer's input, or the port itself where there is none.
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [[$last_slice findITerm "scan_out\[$chain\]"] getNet]
    set tail ""
    set reached [$port getNet]
    while {$reached ne "NULL" && $reached ne $net} {
        set driver ""
        foreach iterm [$reached getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            set reached "NULL"
            break
        }
        set tail [$driver findITerm A]
        set reached [$tail getNet]
    }
    if {$net eq "NULL" || $reached ne $net} {
        utl::error FLW 927 "[$last_slice getName]/scan_out\[$chain\] does not drive scan_out\[$chain\]"
    }

    # Free the slice's net, renamed where it would keep the port's name
    if {$tail eq ""} {
        $port disconnect
        $net rename "chain_slice3_out${chain}"
    } else {
        $tail disconnect
    }

    # The chain's share of the group order, then its reserved last flop
    set share [concat [lrange $flops $first $last] [list [lindex $tails $chain]]]

    set link 0
    foreach flop $share {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_link${link}"]
            $output connect $net
        }
        incr link
    }
    if {$tail eq ""} {
        $port connect $net
    } else {
        $tail connect $net
    }
    utl::info FLW 928 [format "Scan chain %d: [$last_slice getName], then %d top flops" $chain $link]
}
