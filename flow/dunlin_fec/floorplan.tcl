# Top floorplan: partitions and pins

source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set core_inset [um [[$block getCoreArea] xMin]]
set halo [expr {round($::env(PARTITION_HALO) * [$block getDbUnitsPerMicron])}]

# Find the partitions
# Instance names give the floorplan order (u_slice0 to u_slice3).
set slices {}
set sequencer {}
foreach inst [macro_insts] {
    switch [[$inst getMaster] getName] {
        fec_slice { lappend slices $inst }
        fec_seq { lappend sequencer $inst }
    }
}
if {[llength $slices] != 4 || [llength $sequencer] != 1} {
    utl::error FLW 920 "Expected four fec_slice and one fec_seq, found [llength $slices] and [llength $sequencer]"
}
set partitions [dict create S0 [lindex $slices 0] S1 [lindex $slices 1] SEQ $sequencer \
    S2 [lindex $slices 2] S3 [lindex $slices 3]]

# Place the partitions at die.tcl's origins, with a halo each
# S2 and S3 are mirrored, so that every slice's SRAM stacks and pins sit the
# same way about the central column.
set extent {}
dict for {name inst} $partitions {
    set orient [expr {$name in {S2 S3} ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [dict get $::partition_origins $name] -orientation $orient
    set box [$inst getBBox]
    dict set extent $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    odb::dbBox_create $inst $halo $halo $halo $halo
    utl::info FLW 921 "$name [$inst getName] [$inst getOrient] at [dict get $extent $name]"
}

# Keep the top's logic out of the channels and the central column below SEQ
# The rows there are cut away. A placement blockage, hard or soft, would do the
# same, but the placer counts it into every region's fixed area, so that the
# regions' target density turns negative (GPL-0302) or placement diverges
# (GPL-0305). Logic in a channel sends its nets east-west over the partitions,
# where the top has no free horizontal layer but M6 (run top_grt_channels).
proc cut_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cut_x0 [expr {round($x0 * $dbu)}]
    set cut_y0 [expr {round($y0 * $dbu)}]
    set cut_x1 [expr {round($x1 * $dbu)}]
    set cut_y1 [expr {round($y1 * $dbu)}]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $cut_y0 || [$box yMax] > $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} continue
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {max(0, ($cut_x0 - $origin_x) / $step)}]
        set east_x [expr {$origin_x + (($cut_x1 - $origin_x + $step - 1) / $step) * $step}]
        set east_sites [expr {([$box xMax] - $east_x) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
        }
        incr cut
    }
    return $cut
}

set order {S0 S1 SEQ S2 S3}
lassign [dict get $extent S0] - slice_y0 - slice_y1
set cut 0
foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
    incr cut [cut_rows [lindex [dict get $extent $west] 2] $slice_y0 [lindex [dict get $extent $east] 0] $slice_y1]
}
lassign [dict get $extent SEQ] seq_x0 seq_y0 seq_x1
incr cut [cut_rows $seq_x0 $slice_y0 $seq_x1 $seq_y0]
utl::info FLW 929 "Cut $cut rows in the channels and below SEQ"

# Pins
# North and south pins are on vertical layers, west pins on M4. The
# pass-through is on M7, so that it crosses S0 and S1 above their routing.

# Place each slice's client lanes above it
foreach name {S0 S1 S2 S3} slice {0 1 2 3} {
    lassign [dict get $extent $name] x0 y0 x1
    set low [expr {128 * $slice}]
    place_edge_pins north M5 [bus_bits client_data $low [expr {$low + 127}]] $x0 $x1
}

# Place clk at the centre of the north edge, the client controls and reset beside it
set centre [expr {$die_w / 2}]
place_edge_pins north M5 {client_valid client_sof client_cfg client_ready} [expr {$centre - 5}] [expr {$centre - 1}]
place_edge_pins north M5 {clk} [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins north M5 {rst_n} [expr {$centre + 1}] [expr {$centre + 2}]

# Place pass_in along S0 and S1 on the south edge, pass_out straight above it
set pass_from [lindex [dict get $extent S0] 0]
set pass_to [lindex [dict get $extent S1] 2]
place_edge_pins south M7 [bus_bits pass_in 0 519] $pass_from $pass_to
place_edge_pins north M7 [bus_bits pass_out 0 519] $pass_from $pass_to

# Place the coded bus at the east end of the south edge, under S3 and the east column
# It starts CODED_PIN_OFFSET um east of S3's west edge (0 by default, see the
# level's config.mk), and so does the coded strip above it (post_floorplan.tcl).
set coded [concat [bus_bits coded_data 0 511] coded_valid coded_sof [bus_bits coded_mode 0 1]]
place_edge_pins south M5 $coded [expr {[lindex [dict get $extent S3] 0] + $::env(CODED_PIN_OFFSET)}] [expr {$die_w - $core_inset}]

# Place status and scan on the west edge, beside the north band
set west [concat [bus_bits scan_out 0 7] [bus_bits scan_in 0 7] scan_en \
    [bus_bits status_frame 0 15] status_pending status_cfg_overrun status_cfg_error \
    status_sof_error status_underflow status_sync]
place_edge_pins west M4 $west [expr {$die_h - $::env(NORTH_BAND) - 10}] [expr {$die_h - $core_inset}]
check_pins_placed
