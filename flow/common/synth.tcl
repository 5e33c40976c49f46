# Flat synthesis of one level

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Drop the RTL's assertions before they can hold any logic
chformal -remove
delete {t:$print}

# Elaborate and optimize flat
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Name each flop after its register
yosys rename -wire
opt -purge

# Map flops to the first Vt only
# The DONT_USE_CELLS list bans DFFHQx4, so every flop becomes a DFFHQN with QN,
# which has a scan twin.
set flop_lib [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $flop_lib {*}$lib_dont_use_args
opt

# Map the logic, with the first Vt alone if SYNTH_FIRST_VT is set
# Repair then takes the faster Vt only on the paths that need it.
setundef -zero
if {[env_var_equals SYNTH_FIRST_VT 1]} {
  foreach vt $::env(OTHER_VT) {
    lappend abc_args -dont_use *_ASAP7_75t_[string map {VT {}} $vt]
  }
}
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_synth.v
