source [file join [file dirname [info script]] common.tcl]

set check_name idle_power
set ratio_limit 14.0

proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

proc bench_verdict {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
        problem "the bench failed on the netlist ([file tail $log])"
    }
}

# standard-cell power in mW: the total less macros and pads
proc cell_power {vcd scope} {
    read_vcd -scope $scope $vcd
    set text [report_text {report_power -digits 6}]
    set total ""
    set macro 0.0
    set pad 0.0
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            Total {set total [lindex $words 4]}
            Macro {set macro [lindex $words 4]}
            Pad {set pad [lindex $words 4]}
        }
    }
    if {![string is double -strict $total]} {
        error "can't read report_power for [file tail $vcd]:\n$text"
    }
    expr {1000.0 * ($total - $macro - $pad)}
}

run_check {
    set def [input_file FINAL_DEF]
    set idle_vcd [input_file VCD_IDLE]
    set workload_vcd [input_file VCD_WORKLOAD]
    bench_verdict [input_file LOG_IDLE]
    bench_verdict [input_file LOG_WORKLOAD]
    set scope [setting VCD_SCOPE power_dump_tb/bench/dut]

    foreach lib [kit_liberty SS] {
        read_liberty $lib
    }
    read_design $def
    set ::clock_tree_built 1
    read_sdc [input_file SDC_FUNC]
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef [input_file SPEF]
    } else {
        extract_parasitics -ext_model_file [platform_dir]/rcx_patterns.rules
    }

    set idle [cell_power $idle_vcd $scope]
    set workload [cell_power $workload_vcd $scope]
    if {$workload <= 0} {
        error "workload power is $workload mW"
    }
    set ratio [expr {100.0 * $idle / $workload}]
    figure idle_cell_power_mw [format %.3f $idle]
    figure workload_cell_power_mw [format %.3f $workload]
    figure idle_to_workload_pct [format %.2f $ratio]
    if {$ratio > $ratio_limit} {
        problem [format "idle power is %.1f%% of the workload's, over %.0f%%" $ratio $ratio_limit]
    }
}
