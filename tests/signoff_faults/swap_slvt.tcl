# Planted fault: a third of the cells swapped to SLVT

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every third CORE cell that has an SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [incr index] % 3} continue
    if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL twin]} continue
    set fast [$db findMaster $twin]
    if {$fast ne "NULL" && [$inst swapMaster $fast]} {
        incr swapped
    }
}
puts "fault: $swapped cells swapped to SLVT"
write_db $::env(FAULT_TARGET)
