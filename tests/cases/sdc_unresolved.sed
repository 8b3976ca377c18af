# s_axis_tvalid's setup budget left against the clock pin, without the clock arrival
s/^set_input_delay [-0-9.]* \(-clock \[get_clocks {clk}\] -max -add_delay \[get_ports {s_axis_tvalid}\]\)$/set_input_delay 320.0000 \1/
