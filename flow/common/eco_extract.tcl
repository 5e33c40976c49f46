# ECO: parasitics of a routed level

# Extract with the platform's rules and via resistances, as sign-off does
# Run in a session of its own, since extraction drops the router's patches
# from the database in memory. The libraries only set the command units.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
