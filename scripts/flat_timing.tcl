# Flat timing session, one corner and one mode

foreach name {FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SPEFS FLAT_SDCS FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat: ERROR $name is not set"
        exit 1
    }
}

# Read the libraries and the netlists, and link the top
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP)]} {
    puts "flat: ERROR $::env(FLAT_TOP) does not link"
    exit 1
}

# Read the parasitics, each block's under its instance
foreach {spef instance} $::env(FLAT_SPEFS) {
    puts "flat: parasitics $spef[expr {$instance eq "" ? "" : " under $instance"}]"
    if {$instance eq ""} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# Count the drivers without parasitics
# A net that crosses into a block is joined at the block's pin only when the
# top's parasitics reach that pin, so a gap shows here and not in the slack.
# Outputs left open, such as the tree's dummy loads, have no net to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_nets -quiet -of_objects $pin] ni {{} NULL}} {
        incr unannotated
        if {$unannotated <= 10} {
            puts "flat: no or partial parasitics on the net of $name"
        }
    }
}
puts "flat: $unannotated drivers without parasitics or with part of them"

# Read the mode's constraints with the tree built
# Port budgets then count from the mean arrival at every register of the
# hierarchy, not only the top's own.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDCS) {
    puts "flat: constraints $sdc"
    read_sdc $sdc
}

# Worst slack of each region: a block's instance, or the top's own
# An endpoint inside a block has the instance as the first part of its name.
set regions [expr {[info exists ::env(FLAT_REGIONS)] ? $::env(FLAT_REGIONS) : {}}]
set out [open $::env(FLAT_OUT) w]
puts $out "parasitics\t-\t$unannotated\t-"
foreach side {max min} {
    set worst {}
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [get_full_name [[$end path] pin]]
        set region [lindex [split $pin /] 0]
        if {$region ni $regions} {
            set region top
        }
        set slack [$end slack]
        incr count
        if {![dict exists $worst $region] || $slack < [lindex [dict get $worst $region] 0]} {
            dict set worst $region [list $slack $pin]
        }
    }
    puts "flat: $count endpoints for [expr {$side eq "max" ? "setup" : "hold"}]"
    dict for {region entry} $worst {
        lassign $entry slack pin
        puts $out [join [list [expr {$side eq "max" ? "setup" : "hold"}] $region [format %.6f [expr {$slack * 1e9}]] $pin] \t]
    }
}
close $out

# Worst paths for the log
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
