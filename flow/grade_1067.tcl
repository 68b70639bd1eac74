# Flow settings of the 1.067 GHz grade (clk 0.937 ns), as its signed-off layout was built.
# Each grade's file sets the same variables; the constraints take the grade's numbers themselves.

# layer RC of the flow's estimates, and the extraction rules of its final report
set grade_layer_rc $::platform/setRC.tcl
set grade_rcx_rules $::platform/rcx_patterns.rules

# die: from the synthesized area (see floorplan.tcl)
set grade_core {}

# grid: M5 straps between the cell rails and the M8 and M9 grid, M8 straps, M5 straps over the
# SRAMs
set grade_m5_pitch 10.8
set grade_m5_width 0.12
set grade_m8_width 1.6
set grade_m8_pitch 10.8
set grade_sram_m5_pitch 5.4
