source [file join [file dirname [info script]] common.tcl]

set check_name clock_tree
set skew_limit 80.0
set insertion_limit 350.0
set corners {SS TT FF}
set clocks {clk ctrl_clk}

proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# latency and skew of rising edges at the register and macro clock pins
proc rise_latency {clock corner} {
    set text [report_text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]]
    set rise [string first "rise -> rise" $text]
    if {$rise < 0} {
        error "no rising latency for $clock at $corner:\n$text"
    }
    set section [string range $text $rise end]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $section -> least most]} {
        error "can't read the latency of $clock at $corner:\n$text"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $section -> skew]} {
        error "can't read the skew of $clock at $corner:\n$text"
    }
    list $least $most $skew
}

proc has_wiring {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    expr {$start >= 0 && [regexp {(?:ROUTED|FIXED)\s+M[0-9]+\s} [string range $text $start end]]}
}

run_check {
    set def [input_file ROUTED_DEF]
    set mode [setting CHECK_MODE func]
    set sdc [input_file SDC]

    set spef ""
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        set spef [input_file SPEF]
    } elseif {![has_wiring $def]} {
        error "[file tail $def] has no routed wires, and no SPEF was given"
    }

    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_design $def

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would hide
    # every gated register. The clock path's delays don't depend on it, so the case is lifted.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }

    if {$spef ne ""} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        note "parasitics from [file tail $spef]"
    } else {
        extract_parasitics -ext_model_file [platform_dir]/rcx_patterns.rules
        note "parasitics extracted from the routed DEF"
    }
    report_worst_slack -max

    foreach corner $corners {
        foreach clock $clocks {
            lassign [rise_latency $clock $corner] least most skew
            set tag ${clock}_${mode}_[string tolower $corner]
            figure insertion_max_${tag}_ps $most
            figure insertion_min_${tag}_ps $least
            figure skew_${tag}_ps $skew
            if {$corner ne "SS"} {
                continue
            }
            if {$most > $insertion_limit} {
                problem "$clock in $mode at SS: insertion delay $most ps is over $insertion_limit ps"
            }
            if {$skew > $skew_limit} {
                problem "$clock in $mode at SS: skew $skew ps is over $skew_limit ps"
            }
        }
    }
}
