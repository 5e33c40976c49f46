# Standard cells as placed, over the whole hierarchy

cd [file join [file dirname [info script]] ..]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]

# Size of each level: copies and cells a copy
# The specification's 121,000 came before synthesis and split as 23,000 a slice,
# 19,000 for the sequencer and 10,000 for the top. Every region was then sized from
# its own synthesis, so the figures below are those sizes, and only the total is
# held to the specification, within 25% either way.
set plan {
    fec_slice {4 15400}
    fec_seq {1 19300}
    dunlin_fec {1 39100}
}
set planned_total 121000
set tolerance 0.25

# Count the CORE cells of each level's signed-off layout
# Fill, taps and the partitions of the top are not CORE cells.
set total 0
set missing 0
dict for {level entry} $plan {
    lassign $entry copies planned
    set file [file join $signoff_dir $level layout final.odb]
    if {![file exists $file]} {
        puts "cells: FAIL $level: no layout $file; run its sign-off first"
        incr missing
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cells
        }
    }
    set name [$block getName]
    odb::dbDatabase_destroy $db
    if {$name ne $level} {
        puts "cells: FAIL $file holds $name, not $level"
        incr missing
        continue
    }
    set total [expr {$total + $copies * $cells}]
    puts [format "cells: %-10s %2d x %6d = %7d, sized %2d x %6d = %7d, in %s" \
        $level $copies $cells [expr {$copies * $cells}] $copies $planned [expr {$copies * $planned}] $file]
}
if {$missing} {
    puts "CELLS FAIL"
    exit 1
}

# Compare the sum with the specification
set difference [expr {$total - $planned_total}]
set ok [expr {abs($difference) <= $tolerance * $planned_total}]
puts [format "cells: %s %d cells as placed against the specification's %d, %+d (%+.1f%%, at most 25%% either way)" \
    [expr {$ok ? "PASS" : "FAIL"}] $total $planned_total $difference [expr {100.0 * $difference / $planned_total}]]
puts "CELLS [expr {$ok ? "PASS" : "FAIL"}]"
exit [expr {!$ok}]
