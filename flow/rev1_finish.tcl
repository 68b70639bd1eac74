source $::env(FLOW_DIR)/setup.tcl

set rev1 $::env(REV1_DIR)
set kit $::env(KIT_DIR)
set final $::env(REV1_FINAL)
file mkdir $final

read_db $rev1/2_route.odb
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
read_constraints
source $kit/layer_rc_update.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# fill as in the base, then supplies for the new cells
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# every supply pin of the new cells on its rail
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "rev1: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
        }
    }
}

write_db $final/gather_engine.odb
write_def $final/gather_engine.def

extract_parasitics -ext_model_file $kit/rcx_update.rules
write_spef $final/gather_engine.spef
foreach corner {ss ff} {
    read_spef -corner $corner $final/gather_engine.spef
}
puts "rev1: timing after the revision"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -digits 1
report_clock_skew -digits 1

# the worst paths through the revision's cells
foreach name [list {u_control.clear_applied$_DFF_P_}] {
    report_checks -path_delay max -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] -format full_clock_expanded -digits 1
}
foreach inst [$block getInsts] {
    if {[string match rev1_* [$inst getName]]} {
        lappend revision_cells [$inst getName]
    }
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells $revision_cells] -filter "direction == output"] -group_path_count 5 -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells $revision_cells] -filter "direction == output"] -group_path_count 5 -digits 1
