# Floorplan rules of a placed level

set failures 0
set opened 0
proc check {ok text {key ""}} {
    global failures opened
    set pending [expr {$key ne "" && [listed $key]}]
    if {$ok && $pending} {
        puts "floorplan: FAIL $text (passes, but signoff/pending still lists $key)"
        incr failures
    } elseif {$ok} {
        puts "floorplan: PASS $text"
    } elseif {$pending} {
        puts "floorplan: OPEN $text (listed in signoff/pending as $key)"
        incr opened
    } else {
        puts "floorplan: FAIL $text"
        incr failures
    }
}

# A miss that signoff/pending lists under the project's own key stays open
# PENDING_FILE names another list.
proc listed {key} {
    set pending [file join [file dirname [info script]] .. signoff pending]
    if {[info exists ::env(PENDING_FILE)]} {
        set pending $::env(PENDING_FILE)
    }
    if {![file exists $pending]} {
        return 0
    }
    set file [open $pending]
    set rows [split [read $file] "\n"]
    close $file
    foreach row $rows {
        if {[lindex [split [string trim $row]] 0] eq $key} {
            return 1
        }
    }
    return 0
}

proc finish {} {
    global failures opened
    puts "floorplan: $failures failed, $opened open"
    exit [expr {$failures > 0}]
}

# Read a flow setting; a missing one fails the check
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check 0 "flow setting $name is not set"
        finish
    }
    return $::env($name)
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_um2 {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Plan of each level: top routing layer, supply pin layer, pin groups
# A pin group is {pattern first_bit last_bit edge part layer}, where part is
# the half of the edge that the pins must lie in (any, west, east, upper) and
# an empty layer allows any.
set plans {
    dunlin_fec {
        layer M7
        pins {
            {client_* {} {} north any}
            {clk {} {} north any}
            {rst_n {} {} north any}
            {coded_* {} {} south east}
            {pass_in* {} {} south west}
            {pass_out* {} {} north west}
            {status_* {} {} west any}
            {scan_* {} {} west any}
        }
    }
    fec_slice {
        layer M5
        pins {
            {row_* {} {} north any}
            {mem_* {} {} north any}
            {cross_* {} {} north any}
            {check_* {} {} south any}
        }
    }
    fec_seq {
        layer M6
        pins {
            {cfg_* {} {} north any}
            {slot_* {} {} north any}
            {mem_word* 0 255 west any M4}
            {cross_chunk* 0 255 west any M4}
            {mem_word* 256 511 east any M4}
            {cross_chunk* 256 511 east any M4}
        }
    }
}

set level [setting DESIGN_NAME]
set odb_file [setting CHECK_ODB]
if {![dict exists $plans $level]} {
    check 0 "no floorplan plan for level $level"
    finish
}
set plan [dict get $plans $level]
if {![file exists $odb_file]} {
    check 0 "no database $odb_file"
    finish
}
puts "floorplan: level $level, database $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Starting utilization
# It is measured on the same run's floorplan database, after the scan swap
# and before placement removes Yosys's buffers and adds its own.
set start_file [file join [file dirname $odb_file] 2_floorplan.odb]
if {[info exists ::env(CHECK_START_ODB)]} {
    set start_file $::env(CHECK_START_ODB)
}
if {![file exists $start_file]} {
    check 0 "no floorplan database $start_file for the starting utilization"
    finish
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[$master getType] eq "CORE"} {
        incr cells
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}
set start_core [$start_block getCoreArea]
set core_area [expr {[um [$start_core dx]] * [um [$start_core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set summary [format "%d cells of %.1f um2 over %.1f um2 of core less %.1f um2 of macros, in %s" \
    $cells $cell_area $core_area $macro_area [file tail $start_file]]
if {$level eq "dunlin_fec"} {
    puts [format "floorplan: note utilization %.1f%%, %s; the top is sized by its partitions" \
        [expr {100 * $utilization}] $summary]
} else {
    # The specification's target; one point covers whole rows and sites
    set target 0.52
    check [expr {abs($utilization - $target) <= 0.01}] [format "starting utilization %.1f%% within 1 point of %.0f%%: %s" \
        [expr {100 * $utilization}] [expr {100 * $target}] $summary] $level-starting-utilization
}

# Macros of the placed database
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Macros inside the core, on a row boundary
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
        [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_row [expr {([$box yMin] - [$core yMin]) % $row_height == 0}]
    check [expr {$inside && $on_row}] [format "%s at %.3f %.3f: inside the core %d, on a row boundary %d" \
        [$inst getName] [um [$box xMin]] [um [$box yMin]] $inside $on_row]
}

# Keep-out around every macro
# No row may come within the tapcell halo of a macro, so no cell can either.
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    set intruders 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
            incr intruders
        }
    }
    set halo [$inst getHalo]
    set own [expr {$halo eq "NULL" ? "none" : [format "%.2f um" [um [$halo xMin]]]}]
    check [expr {$intruders == 0}] [format "%s keeps rows %.2f x %.2f um away (%d rows inside; instance halo %s)" \
        [$inst getName] [um $halo_x] [um $halo_y] $intruders $own]
}

# Pin groups on their planned edges
proc pin_edge {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc in_part {box part} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $part {
        west { return [expr {$x < ([$die xMin] + [$die xMax]) / 2.0}] }
        east { return [expr {$x > ([$die xMin] + [$die xMax]) / 2.0}] }
        upper { return [expr {$y > ([$die yMin] + [$die yMax]) / 2.0}] }
        default { return 1 }
    }
}

set pin_boxes {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[llength $bpins] && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} {
        dict set pin_boxes [$bterm getName] [[lindex $bpins 0] getBBox]
        dict set pin_layers [$bterm getName] [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    }
}
foreach rule [dict get $plan pins] {
    lassign $rule pattern first last edge part layer
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
        if {$first ne "" && (![regexp {\[(\d+)\]$} $name -> bit] || $bit < $first || $bit > $last)} continue
        incr count
        if {![dict exists $pin_boxes $name]} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [dict get $pin_boxes $name]
        set pin_layer [dict get $pin_layers $name]
        if {[pin_edge $box] ne $edge || ![in_part $box $part] || ($layer ne "" && $pin_layer ne $layer)} {
            lappend wrong [format "%s at %.2f %.2f on %s" $name [um [$box xMin]] [um [$box yMin]] $pin_layer]
        }
    }
    set range [expr {$first eq "" ? "" : " bits $first to $last"}]
    set on [expr {$layer eq "" ? "" : " on $layer"}]
    check [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins $pattern$range on the $edge edge ($part)$on: [llength $wrong] off [lrange $wrong 0 3]"
}

# Every signal port on the die's edge
set loose {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    if {![dict exists $pin_boxes $name] || [pin_edge [dict get $pin_boxes $name]] eq "inside"} {
        lappend loose $name
    }
}
check [expr {![llength $loose]}] "$ports signal ports on the die's edge: [llength $loose] not [lrange $loose 0 3]"

# Sequencer crossbar pins over the whole west and east edges
# Each side runs from 1.0 um above the south end to 1.0 um below the north
# end, with the northern slice of the pair on top. Half a micron covers the
# half step and the track snap at each end.
proc crossbar_bits {low high} {
    set names {}
    foreach bus {mem_word cross_chunk} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    return $names
}

proc pin_span {names} {
    global pin_boxes
    set low ""
    set high ""
    foreach name $names {
        if {![dict exists $pin_boxes $name]} {
            return {}
        }
        set box [dict get $pin_boxes $name]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
    }
    return [list $low $high]
}

if {$level eq "fec_seq"} {
    set south [um [$die yMin]]
    set north [um [$die yMax]]
    foreach {side upper lower} {west 0 1 east 3 2} {
        set upper_span [pin_span [crossbar_bits [expr {128 * $upper}] [expr {128 * $upper + 127}]]]
        set lower_span [pin_span [crossbar_bits [expr {128 * $lower}] [expr {128 * $lower + 127}]]]
        if {![llength $upper_span] || ![llength $lower_span]} {
            check 0 "crossbar pins of slices $upper and $lower on the $side edge: some are not placed"
            continue
        }
        set from [expr {[lindex $lower_span 0] - $south}]
        set to [expr {$north - [lindex $upper_span 1]}]
        set ordered [expr {[lindex $lower_span 1] < [lindex $upper_span 0]}]
        check [expr {abs($from - 1.0) <= 0.5 && abs($to - 1.0) <= 0.5 && $ordered}] [format \
            "crossbar pins on the %s edge from %.2f um above the south end to %.2f um below the north end (1.0 each), slice %d above slice %d: %s" \
            $side $from $to $upper $lower [expr {$ordered ? "yes" : "no"}]]
    }
}

# SRAMs face the slice's central logic column
# fakeram pins all lie on one edge, so their centre shows which way it faces.
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set ibox [$iterm getBBox]
        set sum [expr {$sum + ([$ibox xMin] + [$ibox xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pins [expr {$sum / $count}]
    set facing [expr {($middle < $centre) == ($pins > $middle)}]
    check $facing [format "%s (%s) at x %.2f um has its pins on its %s side, facing the logic column" \
        [$inst getName] [$inst getOrient] [um [$box xMin]] [expr {$pins > $middle ? "east" : "west"}]]
}

# Partitions of the top: outline, order, mirroring and channels
# The plan asks for about 1.6:1 with the long sides north and south, and 5%
# either way covers the snap of every partition to the track grid.
if {$level eq "dunlin_fec"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    check [expr {abs($ratio - 1.6) <= 0.08}] [format "outline %.3f x %.3f um, %.2f:1 east-west over north-south (1.52 to 1.68)" \
        [um [$die dx]] [um [$die dy]] $ratio]

    set row {}
    foreach inst $macros {
        lappend row [list [[$inst getBBox] xMin] $inst]
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    set names [lmap inst $row {$inst getName}]
    check [expr {$names eq {u_slice0 u_slice1 u_seq u_slice2 u_slice3}}] "partitions west to east: $names"
    foreach inst $row {
        set mirrored [expr {[$inst getName] in {u_slice2 u_slice3}}]
        check [expr {([$inst getOrient] eq "MY") == $mirrored}] \
            "[$inst getName] orientation [$inst getOrient] ([expr {$mirrored ? "mirrored" : "not mirrored"}] in the plan)"
    }
    for {set i 1} {$i < [llength $row]} {incr i} {
        set west [lindex $row [expr {$i - 1}]]
        set east [lindex $row $i]
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        check [expr {$gap > 0 && $gap <= 12.0}] [format "channel %s to %s %.2f um (at most 12)" \
            [$west getName] [$east getName] $gap]
    }
}

# Routing layers and supply pins
set planned [dict get $plan layer]
set level_index [$block getMaxRoutingLayer]
set top_layer "none"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level_index} {
        set top_layer [$layer getName]
    }
}
set flow_layer [setting MAX_ROUTING_LAYER]
check [expr {$top_layer eq $planned && $flow_layer eq $planned}] \
    "top routing layer $top_layer in the database, $flow_layer in the flow, $planned in the plan"
set planned_level [[$tech findLayer $planned] getRoutingLevel]
set supply_layers {}
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers [$layer getName] 1
            } elseif {[$layer getRoutingLevel] > $planned_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[dict keys $supply_layers] eq [list $planned]}] "supply pins on [dict keys $supply_layers] (plan $planned)"
check [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $planned [lrange $high_pins 0 3]"

# SLVT share of the standard cells
# The sign-off figure is taken on the final database; this is the early view.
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
check [expr {$cells > 0 && $share <= 25.0}] [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $fast $cells $share]

# Scan chains
# Follow each chain from its scan input through repeaters, scan flops and
# partitions to a scan output. A net may feed logic besides the chain, but
# exactly one next stop.
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

proc next_stops {net} {
    set stops {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend stops [list block $inst [string map {scan_in scan_out} $pin]]
            } elseif {[is_repeater $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $stops
}

set chains [setting SCAN_CHAINS]
set complete 0
set reached {}
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set flops 0
    set blocks {}
    set end "nothing"
    for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            set end "[llength $stops] next stops"
            break
        }
        lassign [lindex $stops 0] kind stop pin
        if {$kind eq "port"} {
            set end $stop
            break
        } elseif {$kind eq "flop"} {
            incr flops
            dict incr chained [$stop getName]
            set output [$stop findITerm QN]
            if {$output eq "NULL"} {
                set output [$stop findITerm Q]
            }
            set net [$output getNet]
        } else {
            lappend blocks [$stop getName]
            set net [[$stop findITerm $pin] getNet]
        }
    }
    set ok [expr {[string match scan_out* $end] && ![dict exists $reached $end]}]
    dict set reached $end 1
    incr complete $ok
    check $ok "chain $chain: scan_in\[$chain\], $flops flops[expr {[llength $blocks] ? ", then [join $blocks {, }]" : ""}], to $end"
}
check [expr {$complete == $chains && $chains == 8}] "$complete complete scan chains (flow $chains, plan 8)"

# Every flop a scan flop, in exactly one chain
set scan_flops 0
set plain {}
set stray {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} {
            lappend stray [$inst getName]
        }
    } elseif {[string match DFF* [$master getName]]} {
        lappend plain [$inst getName]
    }
}
set twice [dict keys [dict filter $chained script {name count} {expr {$count > 1}}]]
check [expr {![llength $plain]}] "[llength $plain] flops without scan [lrange $plain 0 3]"
check [expr {$scan_flops > 0 && ![llength $stray] && ![llength $twice]}] \
    "$scan_flops scan flops: [llength $stray] in no chain, [llength $twice] passed twice [lrange [concat $stray $twice] 0 3]"

# Keep scan_en out of the chains: it drives no SI pin and every clock gate's test pin
set scan_en [$block findBTerm scan_en]
set on_si 0
set gates 0
set loose_gates {}
if {$scan_en ne "NULL"} {
    set scan_nets {}
    set nets [list [$scan_en getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set scan_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                incr on_si
            } elseif {[is_repeater [$inst getMaster]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set test [[$inst findITerm SE] getNet]
        if {$test eq "NULL" || ![dict exists $scan_nets $test]} {
            lappend loose_gates [$inst getName]
        }
    }
}
check [expr {$scan_en ne "NULL" && $on_si == 0}] "scan_en drives $on_si SI pins"
check [expr {![llength $loose_gates]}] "$gates clock gates take their test pin from scan_en: [llength $loose_gates] do not [lrange $loose_gates 0 3]"

finish
