# Slice ECO: surplus hold buffers on the inputs

# Read the routed slice at the slow corner alone, as sign-off times it
# With both corners in one session the flow's hold repair saw input misses that
# sign-off does not, and put four or five hold buffers on inputs that then fail
# setup. Those buffers hold 42 ps or more of surplus at the fast corner.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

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
if {[llength $surplus] == 0} {
  utl::error FLW 920 "No surplus hold buffer found"
}

# Note the nets around each buffer, whose wires must go
set block [ord::get_db_block]
set nets {}
foreach name $surplus {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
}

# Remove the buffers and take the wires off the nets they joined
# remove_buffers with no name strips every buffer, hence the check above.
remove_buffers {*}$surplus
set rerouted 0
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 921 "Removed [llength $surplus] hold buffers, rerouting $rerouted nets"

# Route the open nets, keeping the wires of all others
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 60
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the gaps and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
