# SLVT share of every level

cd [file join [file dirname [info script]] ..]
set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "slvt: PASS $text"
    } else {
        puts "slvt: FAIL $text"
        incr failures
    }
}

set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set levels [expr {[info exists ::env(LEVELS)] ? $::env(LEVELS) : {fec_slice fec_seq dunlin_fec}}]

# Count the standard cells of each level's signed-off layout
# Fill, taps and the partitions of the top are not CORE cells, so they do
# not count.
foreach level $levels {
    set file [file join $signoff_dir $level layout final.odb]
    if {![file exists $file]} {
        verdict 0 "$level: no layout $file; run its sign-off first"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set cells 0
    set fast 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr fast
        }
    }
    set share [expr {$cells ? 100.0 * $fast / $cells : 0.0}]
    verdict [expr {[$block getName] eq $level && $cells > 0 && $share <= 25.0}] [format \
        "%s: SLVT %d of %d cells, %.1f%% (at most 25%%), in %s" $level $fast $cells $share $file]
    odb::dbDatabase_destroy $db
}

puts "slvt: $failures failed"
puts "SLVT [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
