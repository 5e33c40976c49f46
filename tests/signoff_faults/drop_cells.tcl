# Planted fault: a layout that lost three quarters of its cells

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Remove three of every four CORE cells
set removed 0
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [incr index] % 4 == 0} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "fault: $removed cells removed"
write_db $::env(FAULT_TARGET)
