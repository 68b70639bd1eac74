source $::env(FLOW_DIR)/setup.tcl

read_stage 4_route
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# fill every row in each flavour's implant, then supplies for the new cells
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# the database and DEF before extraction, which drops the router's patches
# cells and nets share no name, since the netlist readers of sign-off refuse it
set block [ord::get_db_block]
set clashes 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        incr clashes
    }
}
if {$clashes > 0} {
    error "finish: $clashes cells share their name with a net"
}

write_db $::env(FINAL_DIR)/gather_engine.odb
write_def $::env(FINAL_DIR)/gather_engine.def

# timing sees extracted wires only once they are read back, at each corner
extract_parasitics -ext_model_file $grade_rcx_rules
write_spef $::env(FINAL_DIR)/gather_engine.spef
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FINAL_DIR)/gather_engine.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# M8 and M9 have no resistance in the platform's rules, which the drop analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
