# Slice ECO: surplus hold buffers on the inputs, and slew

source $::env(FLOW_COMMON)/eco_util.tcl

# Read the routed slice at the slow corner alone, as sign-off times it
# With both corners in one session the flow's hold repair saw input misses that
# sign-off does not, and put four or five hold buffers on inputs that then fail
# setup. Those buffers hold 42 ps or more of surplus at the fast corner.
eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "routed"
remove_fillers
set before [eco_snapshot]

# Find the hold buffers to remove on input paths that fail setup
# Each BUFx2 takes about 35 ps at the slow corner and 11 ps at the fast one.
# Take as few as setup needs, and leave two on every path.
set keep 2
set step 35.0
set surplus {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  if {![[get_property $path startpoint] is_top_level_port]} {
    continue
  }
  set holds {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[string match hold* $name]} {
      lappend holds $name
    }
  }
  set slack [get_property $path slack]
  set count [expr {min(int(ceil((10.0 - $slack) / $step)), max(0, [llength $holds] - $keep))}]
  lappend surplus {*}[lrange $holds 0 [expr {$count - 1}]]
  puts [format "eco: %s %.1f ps, %d hold buffers, %d removed" [get_full_name [get_property $path endpoint]] \
    $slack [llength $holds] $count]
}

# Note the nets around each buffer, whose wires must go
set block [ord::get_db_block]
set nets {}
foreach name $surplus {
  lappend nets {*}[eco_inst_nets [$block findInst $name]]
}

# Remove the buffers
# remove_buffers with no name strips every buffer, so it only runs on a list.
if {[llength $surplus]} {
  remove_buffers {*}$surplus
}
utl::info FLW 921 "Removed [llength $surplus] hold buffers"

# Repair slew and capacitance on the extracted wires
# New nets have no parasitics yet and are estimated (EST-0027).
repair_design -slew_margin 10 -cap_margin 10

# Place the new cells and free the nets that changed
eco_legalize $before $nets
write_db $::env(ECO_OUT)
