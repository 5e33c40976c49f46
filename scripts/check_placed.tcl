# Supplies and macros of a placed level

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "placed: PASS $text"
    } else {
        puts "placed: FAIL $text"
        incr failures
    }
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "placed: FAIL no database given in CHECK_ODB"
    exit 1
}
puts "placed: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]

# Check that every supply pin of every instance is on a supply net of its kind
set loose {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {$pins > 0 && ![llength $loose]}] \
    "$pins supply pins on supply nets of their kind: [llength $loose] not [lrange $loose 0 4]"

# Check that every macro is fixed inside the die, on the grid, and clear of the others
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && \
        [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    lassign [$inst getOrigin] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set clear 1
    foreach other $macros {
        set o [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && \
            [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            set clear 0
        }
    }
    verdict [expr {$fixed && $inside && $on_grid && $clear}] [format \
        "macro %s at (%.3f, %.3f) %s: fixed %d, inside the die %d, on the %.3f um grid %d, clear of other macros %d" \
        $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
        $fixed $inside [expr {double($grid) / $dbu}] $on_grid $clear]
}

puts "placed: $failures failed"
exit [expr {$failures > 0}]
