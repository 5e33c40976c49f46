# Encoder slice, functional mode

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

# Drivers and loads of the top's wires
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

# The SRAM macro has a typical view only, so it is derated 10% each way
set_timing_derate -early 0.90 -cell_delay [get_cells {u_bank*.u_macro}]
set_timing_derate -late 1.10 -cell_delay [get_cells {u_bank*.u_macro}]

# Partition budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget_in [get_ports {rst_n scan_in[*] row_* mem_rd_* cross_chunk[*]}]
set_input_delay {*}$outside -max 700 $budget_in
set_output_delay {*}$outside -max 700 [all_outputs]

# Hold contract between partitions: each output holds 20 ps past the mean clock arrival
set_input_delay {*}$outside -min 20 $budget_in
set_output_delay {*}$outside -min -20 [all_outputs]
