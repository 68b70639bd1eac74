source $::env(FLOW_DIR)/setup.tcl

read_db $::env(FINAL_DIR)/gather_engine.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FINAL_DIR)/gather_engine.spef
}

# shift mode at SS and FF, scan_en timed as an input
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
