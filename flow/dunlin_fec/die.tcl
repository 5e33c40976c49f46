# Top die from the partition abstracts

# Snap partition origins to 1.728 um in x and 2.16 um in y. Both are whole
# numbers of sites, rows and M4 to M7 tracks, so the abstracts' pins stay on
# the top's tracks.
set ::snap_x 1.728
set ::snap_y 2.16
set core_inset $::env(CORE_MARGIN_UM)

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Stop on a partition that is still its synthesis stub, whose pins have no shapes
set db [ord::get_db]
foreach name {fec_slice fec_seq} {
    set bare 0
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {![llength [$mterm getMPins]]} {
            incr bare
        }
    }
    if {$bare} {
        utl::error FLW 930 "$name has $bare pins without shapes: it is the port-only stub, so write its abstract first"
    }
}

# Read the outlines
set slice_w [ord::dbu_to_microns [[$db findMaster fec_slice] getWidth]]
set slice_h [ord::dbu_to_microns [[$db findMaster fec_slice] getHeight]]
set seq_w [ord::dbu_to_microns [[$db findMaster fec_seq] getWidth]]
set seq_h [ord::dbu_to_microns [[$db findMaster fec_seq] getHeight]]
utl::info FLW 923 "Partitions: fec_slice $slice_w x $slice_h um, fec_seq $seq_w x $seq_h um"

# Lay out the row west to east
set channel $::env(CHANNEL_WIDTH)
set south [snap $::env(SOUTH_BAND) $::snap_y]
set x [snap $::env(WEST_MARGIN) $::snap_x]
set ::partition_origins {}
foreach {name width height} [list S0 $slice_w $slice_h S1 $slice_w $slice_h \
        SEQ $seq_w $seq_h S2 $slice_w $slice_h S3 $slice_w $slice_h] {
    dict set ::partition_origins $name [list $x [expr {$south + $slice_h - $height}]]
    set x [snap [expr {$x + $width + $channel}] $::snap_x]
}

# SEQ sits at the north end of the central column, so its top edge lines up
# with the slices'. Snap its origin down so that it never rises above them.
lassign [dict get $::partition_origins SEQ] seq_x seq_y
dict set ::partition_origins SEQ [list $seq_x [expr {floor($seq_y / $::snap_y) * $::snap_y}]]

# Die and core
set east_x [expr {[lindex [dict get $::partition_origins S3] 0] + $slice_w}]
set die_w [expr {ceil(($east_x + $::env(EAST_COLUMN)) / $::snap_x) * $::snap_x}]
set die_h [expr {ceil(($south + $slice_h + $::env(NORTH_BAND)) / $::snap_y) * $::snap_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
    [expr {$die_w - $core_inset}] [expr {$die_h - $core_inset}]]
utl::info FLW 924 [format "Die %.3f x %.3f um, core inset %.2f um" $die_w $die_h $core_inset]
dict for {name origin} $::partition_origins {
    utl::info FLW 925 [format "%s origin %.3f %.3f um" $name {*}$origin]
}
