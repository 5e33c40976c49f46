# Planted fault: no M6 straps over the slices' north half

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Remove the supply shapes on M6, V5 and V6 whose centre lies over a slice's north half
# This leaves the slices' M5 pins fed from the south half alone, as the slice
# grid once did.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_slice"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set layer [[[$shape getBlockVia] getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {!([$shape isVia] && $layer in {M5 M6}) && $layer ne "M6"} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > $middle && $y < [$box yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
    }
}
puts "fault: $removed M6 strap and V5/V6 via shapes removed over the slices' north half"
write_db $::env(FAULT_TARGET)
