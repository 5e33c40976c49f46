# Top ECO: slew, capacitance and setup at the slow corner

source $::env(FLOW_COMMON)/eco_util.tcl

eco_read $::env(ECO_ODB) $::env(ECO_SPEF)
eco_slack "after routing"

# Free the filler sites, which the hold round fills again
remove_fillers
set before [eco_snapshot]

# Repair slew and capacitance, then setup
# The routed long nets of the bands carry more wire than the estimates that
# the repairs before routing used, so both limits and setup are repaired again
# on the extracted wires.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/parasitics.tcl
repair_design -slew_margin 10 -cap_margin 10
eco_slack "after slew and capacitance repair"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent $::env(ECO_SETUP_BUFFER_PERCENT) -verbose
eco_slack "after setup repair"

# Place the new and resized cells, and free their nets and those at the
# router's last violations
set stubborn [eco_drc_nets [eco_env ECO_DRC_IN $::env(REPORTS_DIR)/5_route_drc.rpt]]
utl::info FLW 925 "[llength $stubborn] nets at the router's last violations"
eco_legalize $before $stubborn
write_db $::env(ECO_OUT)
