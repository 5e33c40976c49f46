# Timing and size of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STEM).odb $::env(REPORT_SDC)
estimate_parasitics -placement

# Worst slack over both corners
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

# Cells, flops and the SLVT share
set cells 0
set fast 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr fast
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
}
puts [format "report: %d cells, %d flops, SLVT %d (%.1f%%)" $cells $flops $fast [expr {100.0 * $fast / $cells}]]

# Worst paths at the slow corner, then those between registers
report_checks -path_delay max -scenes slow -group_path_count $::env(REPORT_PATHS) -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -format end -group_path_count 5
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5
