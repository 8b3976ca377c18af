# The core clock at 300 ps, far below what the layout can meet
s/-name clk -period 709/-name clk -period 300/
