# wsg_slice scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts both domains at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Test mode holds both internal resets inactive, so the reset pins reach only
# the first synchronizer stages.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop loads SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 6 [get_ports m_drain_*]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan ports
# The tester takes 2 ns of each 5 ns cycle on either side of the block, as
# does every other port in this mode. Chains 0 to 14 hold clk flops and
# chain 15 the pclk flops, so each chain port is timed on its own clock.
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_inputs [get_ports {scan_in[15]}]
set apb_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core_reference -max 2000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 2000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 2000 $apb_scan_inputs
set_input_delay {*}$apb_reference -min 0 $apb_scan_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_scan_outputs
set_output_delay {*}$apb_reference -min 0 $apb_scan_outputs

# Functional ports and resets
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set core_outputs [get_ports {s_axis_tready m_drain_*}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set_input_delay {*}$apb_reference -max 2000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Crossings between clk and pclk
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
# The functional crossings stay bounded as in functional mode (one core
# functional period), since the tester may run the two clocks apart. The bound
# is kept between registers, because the scan ports carry delays on both
# clocks and each chain port serves one of them.
set_max_delay 709 -from $core_registers -to $apb_registers -ignore_clock_latency
# Asynchronous crossing, bounded above; a hold check has no meaning here.
set_false_path -hold -from $core_registers -to $apb_registers
# The same bound from the APB side into the core.
set_max_delay 709 -from $apb_registers -to $core_registers -ignore_clock_latency
# Asynchronous crossing, bounded above; a hold check has no meaning here.
set_false_path -hold -from $apb_registers -to $core_registers

# Resets
# rst_n is asynchronous and reaches only the first stage of the core reset
# synchronizer, as in functional mode.
set_max_delay 709 -from [get_ports rst_n] -ignore_clock_latency
# Asynchronous input, bounded above; it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# presetn reaches only the first stage of the APB reset synchronizer.
set_max_delay 5000 -from [get_ports presetn] -ignore_clock_latency
# Asynchronous input, bounded above; it has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
