source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_stage 1_floorplan
read_constraints

# first placement, then the chains by location
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
stitch_scan_chains
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1 -incremental

# port buffers, then slew, capacitance and fanout, scan_en's tree among them
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 2_place
