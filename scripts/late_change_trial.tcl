# Late change budgets on the base layout

# Read the routed top at the slow corner with the SDC under trial
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
read_spef $::env(TRIAL_SPEF)
set ::clock_tree_built 1
source $::env(TRIAL_SDC)
puts "late change trial: [file tail $::env(TRIAL_SDC)] on [file tail $::env(TRIAL_ODB)]"

# Report the worst setup slack of each bus that the change moves
proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no path for $args"
  }
  set path [lindex $paths 0]
  # Slack comes in the libraries' time unit, ps
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set failed 0
foreach {bus direction pattern} {
  client_inputs -from {client_data[*] client_valid client_sof client_cfg}
  coded_outputs -to {coded_data[*] coded_valid coded_sof coded_mode[*]}
} {
  if {[catch {worst $direction [get_ports $pattern]} result]} {
    puts "late change trial: $bus: $result"
    set failed 1
    continue
  }
  lassign $result slack endpoint
  puts [format "late change trial: %-14s worst setup slack %8.1f ps at %s" $bus $slack $endpoint]
}

# Report how far the coded registers stand from the east edge
set block [ord::get_db_block]
set east [[$block getDieArea] xMax]
set far 0
foreach bterm [$block getBTerms] {
  if {![string match coded_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set far [expr {max($far, $east - [lindex [[$iterm getInst] getLocation] 0])}]
    }
  }
}
puts [format "late change trial: coded port drivers at most %.1f um from the east edge" \
  [expr {$far / double([$block getDbUnitsPerMicron])}]]
exit $failed
