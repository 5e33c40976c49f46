# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on the tree's own layers (M4 and M5, about 20 ohm/um)
# The platform's clock figure of 51 ohm/um would give the tree a longer
# insertion delay than it has once routed.
set_wire_rc -clock -layers {M4 M5}
