# Clock arrival at every sink, one corner

# Read the corner's libraries, with the partitions' or SRAMs' views
set corner $::env(CLOCK_CORNER)
set kit [dict get {SS WC TT TC FF BC} $corner]
set libs $::env(${kit}_NLDM_LIB_FILES)
if {[info exists ::env(PARTITION_VIEWS)]} {
  foreach view $::env(PARTITION_VIEWS) {
    lappend libs ${view}_$corner.lib
  }
} elseif {[info exists ::env(ADDITIONAL_LIBS)]} {
  lappend libs {*}$::env(ADDITIONAL_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}

# Read the level with its parasitics and constraints
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Write the rising clock's late and early arrival (ps) at every register and macro clock pin
# Macros (SRAMs and partitions) are found by their clock pin's name.
set pins [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm $::env(CLOCK_PORT)] ne "NULL"} {
    lappend pins [get_pins "[$inst getName]/$::env(CLOCK_PORT)"]
  }
}
set out [open $::env(CLOCK_OUT) w]
set count 0
foreach pin [lsort -unique $pins] {
  puts $out [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
  incr count
}
close $out
puts "clock timing: $count clock pins of [file tail $::env(CLOCK_ODB)] at $corner in [file tail $::env(CLOCK_OUT)]"
