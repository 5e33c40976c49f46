# Dunlin-FEC top, functional mode after the late change

# Clock
create_clock -name core_clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test mode
# The flow exports SCAN_EN_FREE so that placement and repair also see the scan
# shift paths, which need hold buffers. Sign-off reads this file without it.
if {![info exists ::env(SCAN_EN_FREE)]} {
    # scan_en is a static net, held low in the functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# Fixed-zero check bits
# Each slice ties check_chunk bits 0, 32, 64 and 96 low (Dunlin-FEC interface,
# Partition fec_slice), so its timing view has no arc for them and the top's
# check registers behind them see a constant.
set_case_analysis 0 [get_pins {u_slice*/check_chunk[0] u_slice*/check_chunk[32] u_slice*/check_chunk[64] u_slice*/check_chunk[96]}]

# Board drivers and loads
# A timing view is written without the drivers, since write_timing_model would
# count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Client bus, north edge
# The framer loses a retiming stage, so the inputs arrive 470 ps after the edge
set client_in [get_ports {client_data[*] client_valid client_sof client_cfg}]
set_input_delay {*}$outside -max 470 $client_in
set_input_delay {*}$outside -min 0 $client_in
set_output_delay {*}$outside -max 400 [get_ports client_ready]
set_output_delay {*}$outside -min 0 [get_ports client_ready]

# Coded bus, east edge
# The transmit mapper stands beside the east edge and takes 470 ps of the cycle
set coded_out [get_ports {coded_data[*] coded_valid coded_sof coded_mode[*]}]
set_output_delay {*}$outside -max 470 $coded_out
set_output_delay {*}$outside -min 0 $coded_out

# Pass-through bus
set_input_delay {*}$outside -max 470 [get_ports {pass_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {pass_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pass_out[*]}]

# Reset from the chip's synchronizer
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Status, west edge
set_output_delay {*}$outside -max 400 [get_ports {status_*}]
set_output_delay {*}$outside -min 0 [get_ports {status_*}]

# Scan ports, timed against core_clk while scan_en is low
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
