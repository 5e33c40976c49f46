# Planted fault: a 21 um channel between S2 and S3

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set shift [expr {12 * [$block getDbUnitsPerMicron]}]

# Move u_slice3 12 um east and widen the die by as much
set inst [$block findInst u_slice3]
lassign [$inst getOrigin] x y
$inst setPlacementStatus PLACED
$inst setOrigin [expr {$x + $shift}] $y
$inst setPlacementStatus FIRM
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
puts "fault: u_slice3 moved 12 um east"
write_db $::env(FAULT_TARGET)
