# Slice ECO: SLVT cells on the last failing paths

source $::env(FLOW_COMMON)/eco_util.tcl

# Read the rerouted slice at the slow corner alone, as sign-off times it
eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "rerouted"

# Swap every LVT cell on a failing path for its SLVT twin
# The twin has the same footprint and pins, so the routing stays as it is and
# the extracted parasitics still hold.
proc swap_failing {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set odb_inst [$block findInst [get_full_name $inst]]
      if {$odb_inst eq "NULL"} {
        continue
      }
      set master [[$odb_inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && ![[$odb_inst getMaster] isBlock]} {
        $odb_inst swapMaster $twin
        incr swapped
      }
    }
  }
  return $swapped
}

# Repeat until nothing fails or nothing is left to swap
set total 0
while {[set swapped [swap_failing]] > 0} {
  incr total $swapped
  utl::info FLW 921 [format "Swapped %d cells to SLVT, worst setup slack %.1f ps" $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
utl::info FLW 922 [format "%d cells swapped, worst setup slack %.1f ps" $total [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_checks -path_delay max -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -violators
write_db $::env(ECO_OUT)
