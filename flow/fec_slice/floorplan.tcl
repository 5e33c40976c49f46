# Encoder slice floorplan

source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find the four SRAM banks
set srams [macro_insts]
if {[llength $srams] != 4} {
  utl::error FLW 910 "Expected 4 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [um [$master getWidth]]
set sram_height [um [$master getHeight]]

# Leave all the spare height to the north band
# It holds the registers of the row, cross and mem ports and their hold
# buffers (run record "Slice: clock tree and routing"). The check registers
# sit at the foot of the column, above their pins.
# Banks 1 and 3 can be flipped upside down (SLICE_FLIP_SOUTH_BANKS=1), which brings
# their read pins up against those of banks 0 and 2 at the seam of the stacks.
set flip_south [expr {[info exists ::env(SLICE_FLIP_SOUTH_BANKS)] && $::env(SLICE_FLIP_SOUTH_BANKS)}]
set south_y [macro_row $master [um [$core yMin]] M4 $flip_south]
set north_y [macro_row $master [expr {$south_y + $sram_height}] M4]
set site [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set west_x [um [$core xMin]]
set east_x [expr {$west_x + floor(([um [$core dx]] - $sram_width) / $site) * $site}]

# Stack banks 0 and 1 on the west side, mirrored so that their pins face the centre
place_macro -macro_name [[lindex $srams 0] getName] -location [list $west_x $north_y] -orientation MY
place_macro -macro_name [[lindex $srams 1] getName] -location [list $west_x $south_y] \
  -orientation [expr {$flip_south ? "R180" : "MY"}]

# Stack banks 2 and 3 on the east side
place_macro -macro_name [[lindex $srams 2] getName] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [[lindex $srams 3] getName] -location [list $east_x $south_y] \
  -orientation [expr {$flip_south ? "MX" : "R0"}]
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# Row, cross and mem pins on the north edge, lane by lane from west to east
# The control pins sit in the middle, between lanes 1 and 2.
proc lane_pins {lane} {
  set low [expr {32 * $lane}]
  set high [expr {$low + 31}]
  return [concat [bus_bits row_data $low $high] [bus_bits cross_chunk $low $high] \
    [bus_bits mem_word $low $high]]
}
set control [concat clk rst_n scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7] \
  row_valid row_first row_last row_parity [bus_bits row_mode 0 1] [bus_bits row_addr 0 7] \
  row_pair mem_rd_en [bus_bits mem_rd_bank 0 1] [bus_bits mem_rd_addr 0 7]]
set north [concat [lane_pins 0] [lane_pins 1] $control [lane_pins 2] [lane_pins 3]]
set width [um [$die dx]]
place_edge_pins north M5 $north 1.0 [expr {$width - 1.0}]

# Check chunks on the south edge below the column, lane by lane from west to east
set halo $::env(MACRO_ROWS_HALO_X)
place_edge_pins south M5 [bus_bits check_chunk 0 127] [expr {$west_x + $sram_width + $halo}] \
  [expr {$east_x - $halo}]
check_pins_placed
