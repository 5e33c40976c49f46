# Top scan flops and port register regions

source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# Regions hold the registers that the specification ties to an edge: the
# pass-through's two stages and the coded output registers. The placer keeps
# every other cell out of a region, whatever its type, so each region is a
# strip about five times its registers' area and leaves the rest of its band
# to the top's other logic. The client input registers need no region, since
# their pins hold them in the north band.
set strip 7.56

# Return the registers that capture or drive a group of ports, through any
# buffers and inverters in between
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
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] != $outward} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} continue
                    if {[$master isSequential]} {
                        dict set found [$inst getName] $inst
                    } elseif {[is_repeater $master]} {
                        foreach other [$inst getITerms] {
                            if {[$other getNet] ne "NULL" && [$other isOutputSignal] != $outward
                                    && [$other getSigType] eq "SIGNAL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

# Return the registers of a group of ports (port_registers) with their own
# cells: the repeaters between each register and its port, and the cells that
# drive the register's D and nothing else (repeaters and the gate ahead of
# them)
proc port_register_cells {pattern registers} {
    set found {}
    foreach inst $registers {
        dict set found [$inst getName] $inst
    }
    # Repeaters between the ports and their registers
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] != $outward} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock] || ![is_repeater [$inst getMaster]]} continue
                    dict set found [$inst getName] $inst
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && [$other isOutputSignal] != $outward
                                && [$other getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    # The cells on each register's D that drive nothing else: a chain of
    # repeaters and the gate ahead of it
    set gates 0
    foreach inst $registers {
        set d [$inst findITerm D]
        if {$d eq "NULL"} continue
        set net [$d getNet]
        while {$net ne "NULL"} {
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} break
            set master [$driver getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $found [$driver getName]]} break
            dict set found [$driver getName] $driver
            incr gates
            set net NULL
            if {[is_repeater $master]} {
                foreach other [$driver getITerms] {
                    if {[$other isInputSignal] && [$other getSigType] eq "SIGNAL"} {
                        set net [$other getNet]
                    }
                }
            }
        }
    }
    utl::info FLW 930 [format "Port cells %s: %d registers, %d cells with them (%d on D)" $pattern \
        [llength $registers] [expr {[dict size $found] - [llength $registers]}] $gates]
    return [dict values $found]
}

# Return the x extent (dbu) of a group of pins, widened to whole sites so that
# legalized cells at its ends stay inside
proc pin_span {pattern} {
    set low {}
    set high {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    set origin [[[ord::get_db_block] getCoreArea] xMin]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    return [list [expr {$origin + (($low - $origin) / $site) * $site}] \
        [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]]
}

proc fence {name x0 y0 x1 y1 insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 922 [format "Region %s: %d cells in %.2f %.2f %.2f %.2f um" $name [llength $insts] \
        [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Hold the first pass-through stage above pass_in, the second below pass_out
# The pass_out strip is shallower (PASS_OUT_STRIP), since above S0 and S1 it
# shares the north band with lanes 0 and 1 of the FIFO and the row registers.
set depth [expr {round($strip * [$block getDbUnitsPerMicron])}]
set north_depth [expr {round($::env(PASS_OUT_STRIP) * [$block getDbUnitsPerMicron])}]
lassign [pin_span pass_in*] pass_x0 pass_x1
fence pass_in $pass_x0 [$core yMin] $pass_x1 [expr {[$core yMin] + $depth}] [port_registers pass_in*]
fence pass_out $pass_x0 [expr {[$core yMax] - $north_depth}] $pass_x1 [$core yMax] [port_registers pass_out*]

# Hold the coded output registers in a strip above their pins
# Along the east edge of the east column they sent all 516 outputs down to the
# south-east corner and then west along the south band to their pins, and the
# corner held most of the remaining horizontal overflow (runs top_route_4 and
# top_grt_probe_5). Above the pins the outputs run straight down. The
# strip reaches the east edge, so the late move of coded_* to the east edge
# keeps the same registers within 85 um of their new pins.
# The strip is CODED_STRIP um deep. With CODED_STRIP_CELLS = 1 it also holds
# each register's own cells (port_register_cells), which otherwise stand
# outside it: the inverter or buffers from the register's QN to its pin, and
# the buffer and multiplexer gate that drive its D and nothing else.
lassign [pin_span coded_*] coded_x0 coded_x1
set coded_depth [expr {round($::env(CODED_STRIP) * [$block getDbUnitsPerMicron])}]
set coded_insts [port_registers coded_*]
if {$::env(CODED_STRIP_CELLS)} {
    set coded_insts [port_register_cells coded_* $coded_insts]
}
fence coded_out $coded_x0 [$core yMin] [$core xMax] [expr {[$core yMin] + $coded_depth}] $coded_insts

# Hold the payload delay line along the east edge of the east column
# Left free, the placer put it in the south band below SEQ, and its 512 inputs
# from the north band then crossed SEQ, where the top has only M7 (run
# top_grt_channels).
set payload {}
foreach inst [$block getInsts] {
    if {[string match {u_output.payload_delay*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend payload $inst
    }
}
set north_band [expr {round(($::env(NORTH_BAND)) * [$block getDbUnitsPerMicron])}]
fence payload [expr {[$core xMax] - 2 * $depth}] [expr {[$core yMin] + 2 * $depth}] [$core xMax] \
    [expr {[$core yMax] - $north_band}] $payload
