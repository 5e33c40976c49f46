# Planted fault: a die 30 um taller, at 1.41:1

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Raise the die's north edge
set rise [expr {30 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
puts "fault: die raised 30 um"
write_db $::env(FAULT_TARGET)
