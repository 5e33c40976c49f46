# Dunlin-FEC top, scan shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode
# scan_en is a static net, held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Fixed-zero check bits
# Each slice ties check_chunk bits 0, 32, 64 and 96 low (Dunlin-FEC interface,
# Partition fec_slice), so its timing view has no arc for them and the top's
# check registers behind them see a constant.
set_case_analysis 0 [get_pins {u_slice*/check_chunk[0] u_slice*/check_chunk[32] u_slice*/check_chunk[64] u_slice*/check_chunk[96]}]

# Tester drivers and loads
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
set outside [at_mean_arrival scan_clk]

# Scan chains, west edge
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They carry nothing while the chains shift. They get the scan ports' budget
# so that every port stays constrained and keeps its hold check.
set data_in [get_ports {rst_n client_data[*] client_valid client_sof client_cfg pass_in[*]}]
set_input_delay {*}$outside -max 2000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set data_out [get_ports {client_ready coded_* pass_out[*] status_*}]
set_output_delay {*}$outside -max 2000 $data_out
set_output_delay {*}$outside -min 0 $data_out
