source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_stage 1_floorplan
read_constraints

# first placement, then the chains by location, with scan_en kept out of the placer's repair
set_dont_touch scan_en
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
stitch_scan_chains
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1 -incremental

# scan_en's own tree, then port buffers, slew, capacitance and fanout
unset_dont_touch scan_en
buffer_scan_enable
foreach net [[ord::get_db_block] getNets] {
    if {[string match scan_en* [$net getName]]} {
        set_dont_touch [$net getName]
    }
}
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
improve_placement
check_placement -verbose
check_macros
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage 2_place
write_verilog $build/2_place.v
