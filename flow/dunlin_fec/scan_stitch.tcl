# Top scan chains, stitched by placement

source $::env(FLOW_COMMON)/scan_util.tcl

# Top chain c runs from scan_in[c] through the top's own flops, then through
# chain c of S0, S1, SEQ, S2 and S3, which the RTL already joins. The top's
# flops therefore go in ahead of u_slice0/scan_in[c].
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set stripe [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set die_top [[$block getDieArea] yMax]

# Order the flops in a snake of 5.4 um stripes from the north edge down
# lsort is stable, so the second sort keeps the order along each stripe.
set ranked {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    lassign [$inst getLocation] x y
    set stripe_index [expr {($die_top - $y) / $stripe}]
    lappend ranked [list $stripe_index [expr {$stripe_index % 2 ? -$x : $x}] $inst]
}
set ranked [lsort -integer -index 1 $ranked]
set ranked [lsort -integer -index 0 $ranked]
set flops [lmap entry $ranked {lindex $entry 2}]
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 926 "$total scan flops for $chains chains"
}

# Find the first partition of every chain
set first_slice ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_slice"} continue
    if {$first_slice eq "" || [string compare [$inst getName] [$first_slice getName]] < 0} {
        set first_slice $inst
    }
}

# Stitch each chain's share of the snake between scan_in[c] and the slice
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set entry [$first_slice findITerm "scan_in\[$chain\]"]
    set net [$entry getNet]
    if {$net eq "NULL"} {
        utl::error FLW 927 "[$first_slice getName]/scan_in\[$chain\] is not connected"
    }
    $entry disconnect
    set link 0
    foreach flop [lrange $flops $first $last] {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_link${link}"]
            $output connect $net
        }
        incr link
    }
    $entry connect $net
    utl::info FLW 928 [format "Scan chain %d: %d top flops, then [$first_slice getName]" $chain $link]
}
