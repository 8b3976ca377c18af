# wsg_slice functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode never shifts, so every clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
}

# Boundary
# Neighbouring blocks drive us from a BUFx4 and load each output with about
# 3 fF, a BUFx4 input and 12 um of wire. The tile combiner sits farther east,
# so the drain outputs see 30 um of wire. The hand-off timing models leave the
# driver out, since a model would count its delay into every arc.
if {![info exists ::abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]
set_load 6 [get_ports m_drain_*]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# West stream
set core_reference [at_mean_arrival clk]
set west_inputs [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set_input_delay {*}$core_reference -max 320 $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max 320 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_axis_tready]

# East drain
set drain_outputs [get_ports m_drain_*]
set_output_delay {*}$core_reference -max 355 $drain_outputs
set_output_delay {*}$core_reference -min 0 $drain_outputs

# APB
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# Crossings between clk and pclk
# The clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a payload that the handshake holds until the far side has
# seen the synchronized level, which takes at least one destination period.
# One core period (709 ps, the shorter of the two) therefore bounds payload
# skew below the synchronizer latency in both directions.
set_max_delay 709 -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency
# Asynchronous crossing, bounded above; a hold check has no meaning here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from the APB side into the core.
set_max_delay 709 -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency
# Asynchronous crossing, bounded above; a hold check has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n is asynchronous and only reaches the first stage of the core reset
# synchronizer. One clk period keeps its arrival within the edge it is meant
# for, so the reset takes effect at the second or third edge.
set_max_delay 709 -from [get_ports rst_n] -ignore_clock_latency
# Asynchronous input, bounded above; it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous into the APB reset synchronizer, bounded by one pclk
# period for the same reason.
set_max_delay 10000 -from [get_ports presetn] -ignore_clock_latency
# Asynchronous input, bounded above; it has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# Scan ports
# The chains are idle in functional mode, but their ports keep plain budgets
# on their own clocks so that the layout repairs hold on them. Chains 0 to 14
# hold clk flops and take 40% of the core period each way; chain 15 holds the
# pclk flops and takes the APB budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max 284 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 284 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]
