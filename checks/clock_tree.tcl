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

proc has_wiring {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    expr {$start >= 0 && [regexp {(?:ROUTED|FIXED)\s+M[0-9]+\s} [string range $text $start end]]}
}

# {clock {pin latency}} of the rising edge at each sink, taken midway between the early and
# late arrival so that the OCV derates cancel
proc sink_latencies {sinks corner} {
    set found {}
    foreach pin $sinks {
        set text [report_text [list report_arrival -scene $corner -digits 3 $pin]]
        foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            dict set found $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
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
    set block [read_design $def]

    # The technology LEF gives the cut layers no resistance, so they take the kit's via values
    # before extraction, as in sign-off. The timer sees extracted wires only once they are
    # read back from a SPEF.
    set extracted [expr {$spef eq ""}]
    if {$extracted} {
        set channel [open [platform_dir]/setRC.tcl]
        foreach line [split [read $channel] \n] {
            if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
                [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
            }
        }
        close $channel
        extract_parasitics -ext_model_file [platform_dir]/rcx_patterns.rules
        close [file tempfile spef clock_tree.spef]
        write_spef $spef
        note "parasitics extracted from the routed DEF, with via resistance"
    } else {
        note "parasitics from [file tail $spef]"
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    if {$extracted} {
        file delete $spef
    }

    # a SPEF of another layout leaves most drivers bare
    set text [report_text report_parasitic_annotation]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
        error "can't read the parasitic annotation:\n$text"
    }
    if {$bare > 0.05 * [llength [$block getNets]]} {
        error "$bare drivers have no parasitics"
    }

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # register and macro clock pins, which leave out the integrated clock gates
    set sinks [all_registers -clock_pins]
    set owner {}
    foreach pin $sinks {
        dict set owner [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }

    set latency {}
    foreach corner $corners {
        dict set latency $corner [sink_latencies $sinks $corner]
    }
    foreach clock $clocks {
        if {![dict exists $latency SS $clock]} {
            error "no register or macro takes $clock"
        }
    }

    # launch and capture sinks of the paths between the two clocks, found from the smaller one
    lassign $clocks large small
    set pairs {}
    foreach name [dict keys [dict get $latency SS $small]] {
        set cell [get_cells -of_objects [get_pins $name]]
        set data {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $input] ne $name} {
                lappend data $input
            }
        }
        # Ports are skipped, because the timer gives every instance on a port's net as its cell.
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                continue
            }
            set other [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $owner $other] && [dict exists $latency SS $large [dict get $owner $other]]} {
                dict set pairs [list [dict get $owner $other] $large $name $small] 1
            }
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
            if {[$end is_top_level_port]} {
                continue
            }
            set other [get_full_name [get_cells -of_objects $end]]
            if {[dict exists $owner $other] && [dict exists $latency SS $large [dict get $owner $other]]} {
                dict set pairs [list $name $small [dict get $owner $other] $large] 1
            }
        }
    }
    if {[dict size $pairs] == 0} {
        error "no register path crosses between $large and $small"
    }
    note "[llength $sinks] register and macro clock pins, [dict size $pairs] register pairs between $large and $small"

    foreach corner $corners {
        foreach clock $clocks {
            set pins [dict get $latency $corner $clock]
            set ranked [lsort -real -stride 2 -index 1 $pins]
            lassign [lrange $ranked 0 1] earliest least
            lassign [lrange $ranked end-1 end] latest most
            set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
            set skew [expr {$most - $least}]
            set tag ${clock}_${mode}_[string tolower $corner]
            figure insertion_min_${tag}_ps [format %.1f $least]
            figure insertion_mean_${tag}_ps [format %.1f $mean]
            figure insertion_max_${tag}_ps [format %.1f $most]
            figure skew_${tag}_ps [format %.1f $skew]
            if {$corner ne "SS"} {
                continue
            }
            note [format "%s: %d sinks, earliest %s at %.1f ps, latest %s at %.1f ps" \
                $tag [dict size $pins] $earliest $least $latest $most]
            if {$most > $insertion_limit} {
                problem [format "%s in %s at SS: insertion delay %.1f ps is over %.1f ps" $clock $mode $most $insertion_limit]
            }
            if {$skew > $skew_limit} {
                problem [format "%s in %s at SS: skew %.1f ps is over %.1f ps" $clock $mode $skew $skew_limit]
            }
        }

        # capture less launch, the worst of either sign
        set worst 0.0
        set worst_pair {}
        foreach pair [dict keys $pairs] {
            lassign $pair launch launch_clock capture capture_clock
            set skew [expr {[dict get $latency $corner $capture_clock $capture] - [dict get $latency $corner $launch_clock $launch]}]
            if {abs($skew) >= abs($worst)} {
                set worst $skew
                set worst_pair [list $launch $capture]
            }
        }
        set tag ${mode}_[string tolower $corner]
        figure crossing_skew_${tag}_ps [format %.1f [expr {abs($worst)}]]
        if {$corner ne "SS"} {
            continue
        }
        note [format "crossing_%s: worst pair launches at %s and captures at %s, %+.1f ps" $tag {*}$worst_pair $worst]
        if {abs($worst) > $skew_limit} {
            problem [format "paths between %s and %s in %s at SS: skew %.1f ps is over %.1f ps" \
                $large $small $mode [expr {abs($worst)}] $skew_limit]
        }
    }
}
