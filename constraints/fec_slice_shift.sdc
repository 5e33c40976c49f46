# Encoder slice, shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode
# scan_en is a static net, held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads of the top's wires
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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
set outside [at_mean_arrival scan_clk]
set budget_in [get_ports {rst_n scan_in[*] row_* mem_rd_* cross_chunk[*]}]
set_input_delay {*}$outside -max 700 $budget_in
set_output_delay {*}$outside -max 700 [all_outputs]

# Hold contract between partitions: each output holds 20 ps past the mean clock arrival
set_input_delay {*}$outside -min 20 $budget_in
set_output_delay {*}$outside -min -20 [all_outputs]
