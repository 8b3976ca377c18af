# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M5 and above (about 19 ohm/um), not on the
# platform's mix of 51 ohm/um.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the grid. The platform gives them no resistance, which
# the drop analysis refuses; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
