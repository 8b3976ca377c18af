# Layout constraints: functional mode with scan_en left free, so that the
# shift paths get their hold repair in the same run.
set ::scan_en_free 1
source [file join [file dirname [info script]] func.sdc]

# Reset pins
# Shift mode times rst_n and presetn as tester inputs that change right at the
# clock, with no false path, so the layout repairs their hold here as well.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
