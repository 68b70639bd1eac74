set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# one corner in the session, or every model takes the slow clock-to-output
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The technology LEF gives the cut layers no resistance, so they take the flow's via values
# (kilohms there, ohms in the database) before extraction.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

# Extraction runs on one thread: on several its figures differ in the last digits from run to run,
# and the committed models must come out equal when rebuilt.
set_thread_count 1
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/gather_engine_$corner.spef
read_spef $out/gather_engine_$corner.spef

# functional mode as signed off, from the constraints without the board's driving cell
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(HANDOFF_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1

write_timing_model -library_name gather_engine_$corner -cell_name gather_engine $out/gather_engine_$corner.lib
