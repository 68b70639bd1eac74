source $::env(FLOW_DIR)/setup.tcl

read_stage 3_cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# global route, judged before any detailed routing: it stops the stage on any overflow
global_route -congestion_report_file $build/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on global routes, with the touched nets routed again
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ASAP7's technology LEF states no antenna rules and the kit has no diode cell, so this
# only confirms that nothing is to be repaired
check_antennas

detailed_route -output_drc $build/4_route_drc.rpt -verbose 1
write_stage 4_route

# the stage fails on any marker left by the router, ahead of extraction, which refuses shorts
if {[file exists $build/4_route_drc.rpt] && [file size $build/4_route_drc.rpt] > 0} {
    error "route: the router left violations, listed in $build/4_route_drc.rpt"
}
