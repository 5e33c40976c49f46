# Constraints of one mode as signed off

# Read the corner's libraries, the finished level and its parasitics
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's files on the built tree, so that the port budgets refer to
# this corner's register nearest the mean clock arrival
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  source $sdc
}

write_sdc -no_timestamp $::env(SDC_OUT)
puts "handoff: wrote [file tail $::env(SDC_OUT)]"
