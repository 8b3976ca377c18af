# A clock-path transition limit that no tree can meet
set_max_transition 1 -clock_path [get_clocks clk]
