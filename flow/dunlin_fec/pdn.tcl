# Top power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the top's supply pins on M7
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 8.64 -offset 2.0 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts 78 nm apart. pdngen's default array puts them 34 nm
# apart, which the KLayout deck flags.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Slices: their M5 supply pins meet M6 straps of their own over the whole slice
# The straps once stopped below SEQ to leave M6 to the crossbar, which left
# the slices' north half unfed. The crossbar and payload then used 1 to 3 of
# about 14 M6 tracks a micrometre over the slices (run top_route_4), so the
# straps now take their 1.7 tracks a micrometre there too.
define_pdn_grid -macro -cells fec_slice -name slice_grid -voltage_domains CORE -obstructions M6 \
    -halo "$::env(PARTITION_HALO) $::env(PARTITION_HALO) $::env(PARTITION_HALO) $::env(PARTITION_HALO)"
add_pdn_stripe -grid slice_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.0
add_pdn_connect -grid slice_grid -layers {M5 M6}
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch 0.078

# Sequencer: its M6 supply pins meet the top's M7 straps
define_pdn_grid -macro -cells fec_seq -name seq_grid -voltage_domains CORE \
    -halo "$::env(PARTITION_HALO) $::env(PARTITION_HALO) $::env(PARTITION_HALO) $::env(PARTITION_HALO)"
add_pdn_connect -grid seq_grid -layers {M6 M7} -cut_pitch 0.078
