# Static IR drop of the top

cd [file join [file dirname [info script]] ..]
proc fail {text} {
    puts "top IR: FAIL $text"
    exit 1
}

# Read the settings
set odb_file [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "build/dunlin_fec/results/asap7/dunlin_fec/base/6_final.odb"}]
set power_dir [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff"}]
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 1.0}]
set rows [expr {[info exists ::env(IR_ROWS)] ? $::env(IR_ROWS) : 20}]
set out_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "."}]
file mkdir $out_dir
if {![string is integer -strict $rows] || $rows < 1} {
    fail "IR_ROWS must be a positive whole number, not '$rows'"
}

# Read the power figures from the sign-off reports
# A level without its report or its figure stops the check: a missing
# partition would otherwise pass as a partition that draws nothing.
proc figure {level name} {
    global power_dir
    set path [file join $power_dir $level report.json]
    if {![file exists $path]} {
        fail "no sign-off report $path for the power of $level"
    }
    set read {import json, sys; r = json.load(open(sys.argv[1])); assert r["top"] == sys.argv[2], "a run of " + str(r["top"]); print(float(r["figures"][sys.argv[3]]))}
    if {[catch {exec python3 -c $read $path $level $name} value]} {
        fail "no figure $name of $level in $path: [lindex [split $value \n] end]"
    }
    puts [format "top IR: %-10s %-14s %8.3f mW  (%s)" $level $name $value $path]
    return [expr {$value / 1000.0}]
}
set partition_watts [dict create fec_slice [figure fec_slice power_mw] fec_seq [figure fec_seq power_mw]]
set top_watts [expr {[figure dunlin_fec power_mw] - [figure dunlin_fec macro_power_mw]}]

# Spread each partition's power along its supply pins
# The solver ties a block's pin to one node at the centre of each pin shape,
# so a slice's whole current would enter its 11 full-height M5 pins at
# mid-height. Instead each partition gets $rows shadow instances: shadow k
# holds the k-th of $rows equal pieces of every supply pin shape, cut along
# the shape's length, and draws 1/$rows of the power. For a slice (vertical
# M5 pins) that is a row at each height tying its pins together, as the
# slice's own rails do; for the sequencer (horizontal M6 pins) a column. The
# partition itself draws nothing and keeps its mid-pin tie.
# The shadows go into a scratch copy of the database, read apart from OpenSTA:
# an instance of a master made after OpenSTA has linked the design crashes it.
if {![file exists $odb_file]} {
    fail "no database $odb_file"
}
puts "top IR: reading $odb_file"
set scratch [odb::dbDatabase_create]
odb::read_db $scratch $odb_file
set block [[$scratch getChip] getBlock]
foreach name [dict keys $partition_watts] {
    set master [$scratch findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        fail "no partition $name in $odb_file"
    }
    for {set k 0} {$k < $rows} {incr k} {
        set shadow [odb::dbMaster_create [$master getLib] ${name}_ir_row$k]
        $shadow setWidth [$master getWidth]
        $shadow setHeight [$master getHeight]
        $shadow setType BLOCK
        foreach {port type} {VDD POWER VSS GROUND} {
            set mpin [odb::dbMPin_create [odb::dbMTerm_create $shadow $port INOUT $type]]
            foreach pin [[$master findMTerm $port] getMPins] {
                foreach box [$pin getGeometry] {
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                    if {$y1 - $y0 >= $x1 - $x0} {
                        set y0 [expr {[$box yMin] + ([$box yMax] - [$box yMin]) * $k / $rows}]
                        set y1 [expr {[$box yMin] + ([$box yMax] - [$box yMin]) * ($k + 1) / $rows}]
                    } else {
                        set x0 [expr {[$box xMin] + ([$box xMax] - [$box xMin]) * $k / $rows}]
                        set x1 [expr {[$box xMin] + ([$box xMax] - [$box xMin]) * ($k + 1) / $rows}]
                    }
                    odb::dbBox_create $mpin [$box getTechLayer] $x0 $y0 $x1 $y1
                }
            }
        }
        $shadow setFrozen
        set shadows($k) $shadow
    }
    set placed 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        for {set k 0} {$k < $rows} {incr k} {
            set row [odb::dbInst_create $block $shadows($k) "[$inst getName]_ir_row$k"]
            $row setOrient [$inst getOrient]
            $row setLocation {*}[$inst getLocation]
            $row setPlacementStatus FIRM
            [$row findITerm VDD] connect [$block findNet VDD]
            [$row findITerm VSS] connect [$block findNet VSS]
        }
        incr placed
    }
    if {!$placed} {
        fail "no instance of $name in $odb_file"
    }
    puts "top IR: $placed $name, each over $rows rows"
}
set rows_file [file join $out_dir rows.odb]
odb::write_db $scratch $rows_file
odb::dbDatabase_destroy $scratch

# Read the TT Liberty of the cell libraries in use
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT RVT SLVT} {
    foreach lib [glob -nocomplain [file join $lib_dir asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $lib
    }
}

# Read the top with its shadows, parasitics and constraints
set spef_file [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : "[file rootname $odb_file].spef"}]
set sdc_file [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : "[file rootname $odb_file].sdc"}]
foreach file [list $spef_file $sdc_file] {
    if {![file exists $file]} {
        fail "no $file for the top cells' power"
    }
}
read_db $rows_file
file delete $rows_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file

# Set the layer resistances, ohms a square
# These are the ASAP7 extraction values that the sign-off IR check sets.
foreach {layer ohms} {
    V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401
} {
    [$tech findLayer $layer] setResistance $ohms
}

# Set the rails at the TT supply
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Give each partition row its share of the partition's power
set scene [sta::cmd_scene]
set partitions {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $partition_watts $name]} {
        psm::set_inst_power $inst $scene 0.0
        lappend partitions [$inst getName]
    } elseif {[regexp {^(.*)_ir_row[0-9]+$} $name -> partition]} {
        psm::set_inst_power $inst $scene [expr {[dict get $partition_watts $partition] / $rows}]
    }
}
dict for {name watts} $partition_watts {
    puts [format "top IR: %s %.2f mW, %.3f mW a row" $name [expr {$watts * 1e3}] [expr {$watts * 1e3 / $rows}]]
}

# Give each top cell its OpenSTA power, scaled to the top's sign-off figure
# OpenSTA has no workload activity here, so only the cells' shares come from
# it (default activity, TT); the sum is the top's cell power on the sign-off
# workload, that is the top's power less its partitions.
set cells {}
set sta_watts 0.0
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
    lappend cells $inst $watts
    set sta_watts [expr {$sta_watts + $watts}]
}
if {$sta_watts <= 0.0} {
    fail "OpenSTA gives the top's [expr {[llength $cells] / 2}] cells no power"
}
set scale [expr {$top_watts / $sta_watts}]
foreach {inst watts} $cells {
    psm::set_inst_power $inst $scene [expr {$watts * $scale}]
}
puts [format "top IR: %d top cells, %.2f mW from OpenSTA scaled by %.3f to %.2f mW" \
    [expr {[llength $cells] / 2}] [expr {$sta_watts * 1e3}] $scale [expr {$top_watts * 1e3}]]

# Solve each net with the top's M7 supply pins as ideal sources
# Every M7 pin shape is held at the rail, as a bump over every strap would.
set failures 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    fail "$net_name has a pin shape on [[$box getTechLayer] getName]; the sources are M7 pins"
                }
                incr pins
            }
        }
    }
    if {!$pins} {
        fail "$net_name has no M7 pin shapes to feed it"
    }
    puts "top IR: solving $net_name from $pins M7 pin shapes"
    set voltage_file [file join $out_dir $net_name.voltage.csv]
    file delete $voltage_file
    analyze_power_grid -net $net_name -voltage_file $voltage_file

    # Find the worst load, and the worst of the partitions' rows
    set nominal [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set worst [list -1.0 none 0 0]
    set worst_row [list -1.0 none 0 0]
    set worst_cell [list -1.0 none 0 0]
    set loads 0
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        if {[scan $line {%[^,],%[^,],%[^,],%f,%f,%f} inst port layer x y volts] != 6} {
            fail "cannot read the line '$line' of $voltage_file"
        }
        set drop [expr {abs($volts - $nominal)}]
        incr loads
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
        if {[string match *_ir_row* $inst]} {
            if {$drop > [lindex $worst_row 0]} {
                set worst_row [list $drop $inst $x $y]
            }
        } elseif {$inst ni $partitions && $drop > [lindex $worst_cell 0]} {
            set worst_cell [list $drop $inst $x $y]
        }
    }
    close $file
    if {!$loads || [lindex $worst_row 0] < 0} {
        fail "$voltage_file holds no partition rows"
    }
    foreach {what place} [list "partition row" $worst_row "top cell" $worst_cell] {
        lassign $place drop inst x y
        puts [format "top IR: %s worst %s %.2f mV (%.3f%%) at %s (%.2f, %.2f)" \
            $net_name $what [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $inst $x $y]
    }
    lassign $worst drop inst x y
    set pct [expr {100.0 * $drop / $supply}]
    set ok [expr {$pct <= $limit_pct}]
    puts [format "top IR: %s %s worst %.2f mV (%.3f%% of %.2f V, at most %g%%) at %s (%.2f, %.2f) of %d loads" \
        [expr {$ok ? "pass" : "fail"}] $net_name [expr {$drop * 1e3}] $pct $supply $limit_pct $inst $x $y $loads]
    lappend summary [format "%s %.3f%%" $net_name $pct]
    lappend figures [format {"%s": %.4f} $net_name $pct]
    incr failures [expr {!$ok}]
}

# Leave the figures for the sum over the levels (check_ir.py)
set file [open [file join $out_dir drop.json] w]
puts $file "{[join $figures {, }], \"odb\": \"$odb_file\"}"
close $file

puts "top IR: [expr {$failures ? "FAIL" : "PASS"}] [join $summary {, }] (at most $limit_pct%) on $odb_file"
exit [expr {$failures > 0}]
