create_clock -name clk -period 937 [get_ports clk]
create_clock -name ctrl_clk -period 1874 [get_ports ctrl_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
