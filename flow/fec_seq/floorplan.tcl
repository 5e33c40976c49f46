# Sequencer floorplan

source $::env(FLOW_COMMON)/floorplan_util.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Crossbar pins over the whole west and east edges, from north to south
# Slices 0 and 1 are to the west, slices 2 and 3 to the east. The top's 512
# nets a side reach these pins on M6 over the slices, and the top half of the
# edge holds too few free M6 tracks for them.
proc slice_pins {slice} {
  set low [expr {128 * $slice}]
  set high [expr {$low + 127}]
  return [concat [bus_bits mem_word $low $high] [bus_bits cross_chunk $low $high]]
}
set west [lreverse [concat [slice_pins 0] [slice_pins 1]]]
set east [lreverse [concat [slice_pins 3] [slice_pins 2]]]
place_edge_pins west M4 $west 1.0 [expr {$height - 1.0}]
place_edge_pins east M4 $east 1.0 [expr {$height - 1.0}]

# Configuration, slot and control pins on the north edge
# The read request goes to all four slices, so it sits with them in the middle.
set north [concat [bus_bits cfg_frame 0 15] cfg_packet [bus_bits cfg_mode 0 1] cfg_taken \
  clk rst_n scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7] \
  mem_rd_en [bus_bits mem_rd_bank 0 1] [bus_bits mem_rd_addr 0 7] \
  slot_valid slot_sof slot_first slot_last slot_parity [bus_bits slot_mode 0 1] slot_closing \
  [bus_bits slot_addr 0 7] slot_pair slot_pending slot_cfg_error slot_cfg_overrun \
  [bus_bits slot_frame 0 15]]
place_edge_pins north M5 $north 1.0 [expr {$width - 1.0}]
check_pins_placed
