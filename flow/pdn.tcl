# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps
# are the block's supply pins. M6 reaches M9 through via stacks where they
# cross, with pads on M7 and M8 only. M6 pairs are split half a pitch apart and
# each M8 strap lies over an M6 strap of its own net, so that no stack meets
# the other net on M8. A stack pad on M7 may be at most 0.64 um wide across
# the layer, so a stack takes six columns of cuts (0.60 um), not the fourteen
# that the 1.6 um M9 strap would hold.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.385
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114 -max_columns 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# A bank clocked every cycle draws about 3.9 mW. Dense M5 straps over each
# macro pick up its M4 rails and carry that to the M8 mesh through stacks at
# every crossing. The stacks' M6 pads may be at most 0.64 um tall, so each
# takes four rows of cuts under the 1.6 um M8 strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.408 -spacing 0.942 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 4
