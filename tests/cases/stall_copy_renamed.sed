# The kernel's stall copy renamed out of the stall pattern, and lane 1's
# broadcast registers named as those of a third lane, in a netlist or SPEF
s/u_hazard\(\\\?\)\.stall_kernel_q/u_hazard\1.kernel_stall_q/g
s/u_lane_1\(\\\?\)\.bcast_/u_lane_2\1.bcast_/g
