# Planted fault: a crossbar pin on the wrong edge

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move mem_word[0] from the west edge to the middle of the north edge
set bpin [lindex [[$block findBTerm {mem_word[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
puts "fault: mem_word\[0\] moved to the north edge"
write_db $::env(FAULT_TARGET)
