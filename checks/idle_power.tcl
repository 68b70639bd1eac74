source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set check_name idle_power
set ratio_limit 14.0
set coarse_gates {u_sort_gate.u_icg u_engine_gate.u_icg}

proc report_text {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# the bench passed in the run that dumped, and the dump covers a whole, clean window
proc window_cycles {log run} {
    set text [read_text $log]
    if {![regexp -line {^BENCH PASS$} $text]} {
        problem "the bench failed on the netlist in the $run run ([file tail $log])"
    }
    foreach line [regexp -all -inline -line {^POWER DUMP FAIL.*$} $text] {
        problem "$run window: [string range $line 17 end]"
    }
    if {![regexp -line {^POWER DUMP PASS$} $text] || ![regexp -line {^FIGURE dump_cycles (\d+)$} $text -> cycles]} {
        problem "the $run run ended without a complete activity window ([file tail $log])"
        return 0
    }
    return $cycles
}

# the clk period that the bench ran at in the run that dumped, in ps
proc dump_period {log run} {
    if {![regexp -line {^FIGURE dump_period_ps ([0-9.]+)$} [read_text $log] -> period]} {
        error "the $run run gives no clk period ([file tail $log])"
    }
    return $period
}

# Reads one dump. The timer warns when a clock's period in the dump differs from the SDC's by
# over 10%, which a cut or stretched window gives, so that warning fails the check.
proc read_activity {vcd scope run} {
    set text [report_text [list read_vcd -scope $scope $vcd]]
    if {![regexp {Annotated (\d+) pin activities} $text -> pins] || $pins == 0} {
        error "no pin of the design found in [file tail $vcd] under $scope"
    }
    foreach line [regexp -all -inline -line {^.*STA-1452.*$} $text] {
        problem "$run dump: $line"
    }
    figure ${run}_annotated_pins $pins
}

proc pin_activity {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "no pin $name"
    }
    lassign [get_property $pin activity] density duty origin
    list $density $duty $origin
}

proc milliwatts {watts} {
    format %.4f [expr {1000.0 * $watts}]
}

# instance -> group, by its place in the clock network
proc power_groups {block} {
    set coarse $::coarse_gates
    set network [clock_network $block {clk ctrl_clk}]
    set groups [dict create]
    set free_flops {}

    foreach inst [$block getInsts] {
        set name [$inst getName]
        set key [string map {\\ ""} $name]
        if {[is_macro $inst]} {
            dict set groups $key macro
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            dict set groups $key physical
            continue
        }
        if {![dict exists $network $name] || [dict get $network $name role] eq "other"} {
            continue
        }
        set role [dict get $network $name role]
        set gates [dict get $network $name gates]
        set behind_coarse 0
        foreach gate $gates {
            if {$gate in $coarse} {
                set behind_coarse 1
            }
        }
        if {$name in $coarse} {
            set group coarse_gates
        } elseif {$role ne "sink"} {
            if {$behind_coarse} {
                set group clock_behind_coarse
            } elseif {$role eq "gate" || [llength $gates]} {
                set group free_clock_gates
            } else {
                set group clock_above_coarse
            }
        } elseif {$behind_coarse} {
            set group flops_behind_coarse
        } elseif {[llength $gates]} {
            set group flops_behind_free_gates
            lappend free_flops $inst
        } else {
            set group ungated_flops
            lappend free_flops $inst
        }
        dict set groups $key $group
    }

    # the logic that feeds the free-running flops, back to registers, macros and ports
    set pending $free_flops
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK clk}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            set key [string map {\\ ""} [$source getName]]
            if {[dict exists $groups $key] || [is_macro $source]} {
                continue
            }
            dict set groups $key wake_logic
            lappend pending $source
        }
    }
    return $groups
}

set group_order {
    clock_above_coarse coarse_gates free_clock_gates ungated_flops flops_behind_free_gates wake_logic
    clock_behind_coarse flops_behind_coarse other_logic physical
}
set group_titles {
    clock_above_coarse {clock tree above the coarse gates}
    coarse_gates {coarse gates}
    free_clock_gates {fine gates on the free clocks, and their trees}
    ungated_flops {ungated flops}
    flops_behind_free_gates {flops behind fine gates on the free clocks}
    wake_logic {logic into the free-running flops}
    clock_behind_coarse {clock tree and gates behind the coarse gates}
    flops_behind_coarse {flops behind the coarse gates}
    other_logic {other logic}
    physical {taps and fill}
}

# group -> {internal switching leakage} in W, from the activity read last, with the cells
# of highest power and the dynamic power of each unit in the log
proc group_power {groups run} {
    set scene [sta::cmd_scene]
    set sums [dict create]
    foreach group $::group_order {
        dict set sums $group {0.0 0.0 0.0}
    }
    set units [dict create]
    set cells {}
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : "other_logic"}]
        if {$group eq "macro"} {
            continue
        }
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        lassign [dict get $sums $group] sum_internal sum_switching sum_leakage
        dict set sums $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
            [expr {$sum_leakage + $leakage}]]
        set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> prefix] ? $prefix : "top level"}]
        set key "$unit, $group"
        if {![dict exists $units $key]} {
            dict set units $key 0.0
        }
        dict set units $key [expr {[dict get $units $key] + $internal + $switching}]
        if {$total > 0} {
            lappend cells [list $name [[get_property $inst liberty_cell] name] $group $total]
        }
    }

    puts "$run dynamic power by unit and group (mW), over 1 uW:"
    foreach {key value} [lsort -stride 2 -index 1 -real -decreasing $units] {
        if {$value > 1e-6} {
            puts [format "  %-64s %9s" $key [milliwatts $value]]
        }
    }
    puts "$run cells of highest power (mW):"
    foreach entry [lrange [lsort -index 3 -real -decreasing $cells] 0 11] {
        lassign $entry name cell group total
        puts [format "  %-64s %-24s %-20s %9s" $name $cell $group [milliwatts $total]]
    }
    return $sums
}

# standard-cell power of the activity read last, with its tables in the log
proc cell_power {run groups} {
    lassign [sta::design_power [sta::cmd_scene]] \
        total_internal total_switching total_leakage total \
        sequential_internal sequential_switching sequential_leakage sequential \
        combinational_internal combinational_switching combinational_leakage combinational \
        clock_internal clock_switching clock_leakage clock \
        macro_internal macro_switching macro_leakage macro \
        pad_internal pad_switching pad_leakage pad
    set cells [expr {$total - $macro - $pad}]
    if {![string is double -strict $cells] || $cells <= 0} {
        error "no standard-cell power in the $run run"
    }

    puts "$run power by class (mW): internal switching leakage total"
    foreach class {sequential combinational clock macro} {
        puts [format "  %-14s %9s %9s %9s %9s" $class [milliwatts [set ${class}_internal]] \
            [milliwatts [set ${class}_switching]] [milliwatts [set ${class}_leakage]] [milliwatts [set $class]]]
    }
    set leakage [expr {$total_leakage - $macro_leakage - $pad_leakage}]
    figure ${run}_leakage_mw [milliwatts $leakage]
    figure ${run}_leakage_share_pct [format %.1f [expr {100.0 * $leakage / $cells}]]

    set sums [group_power $groups $run]
    puts "$run power by group (mW): internal switching leakage total share"
    set counted 0.0
    foreach group $::group_order {
        lassign [dict get $sums $group] internal switching leakage
        set sum [expr {$internal + $switching + $leakage}]
        set counted [expr {$counted + $sum}]
        puts [format "  %-48s %9s %9s %9s %9s %5.1f%%" [dict get $::group_titles $group] [milliwatts $internal] \
            [milliwatts $switching] [milliwatts $leakage] [milliwatts $sum] [expr {100.0 * $sum / $cells}]]
        figure ${run}_${group}_pct [format %.1f [expr {100.0 * $sum / $cells}]]
    }
    if {abs($counted - $cells) > 0.001 * $cells} {
        error "the groups of the $run run add to [milliwatts $counted] mW, not [milliwatts $cells]"
    }

    return [expr {1000.0 * $cells}]
}

run_check {
    set def [input_file FINAL_DEF]
    set idle_vcd [input_file VCD_IDLE]
    set workload_vcd [input_file VCD_WORKLOAD]
    set idle_cycles [window_cycles [input_file LOG_IDLE] idle]
    set workload_cycles [window_cycles [input_file LOG_WORKLOAD] workload]
    figure idle_window_cycles $idle_cycles
    figure workload_window_cycles $workload_cycles
    if {[llength $::problems]} {
        note "no power figures from windows that are not clean"
        finish
    }
    set idle_period [dump_period $::env(LOG_IDLE) idle]
    set workload_period [dump_period $::env(LOG_WORKLOAD) workload]
    set scope [setting VCD_SCOPE power_dump_tb/bench/dut]

    foreach lib [kit_liberty SS] {
        read_liberty $lib
    }
    set block [read_design $def]
    set ::clock_tree_built 1
    read_sdc [input_file SDC_FUNC]
    set_propagated_clock [all_clocks]

    # The timer lets a dump's clock period stray from the SDC's by up to 10%, so the bench's own
    # period is held to the SDC's here.
    set sdc_period [get_property [get_clocks clk] period]
    figure sdc_clk_period_ps [format %.1f $sdc_period]
    foreach {run period} [list idle $idle_period workload $workload_period] {
        if {abs($period - $sdc_period) > 0.5} {
            problem [format "the %s run's clk period %.1f ps is not the SDC's %.1f ps" $run $period $sdc_period]
        }
    }
    if {[llength $::problems]} {
        note "no power figures from dumps at another clock period"
        finish
    }
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef [input_file SPEF]
    } else {
        note "no SPEF given, so parasitics are extracted from the routed DEF"
        extract_parasitics -ext_model_file [platform_dir]/rcx_patterns.rules
    }
    set groups [power_groups $block]

    # both coarse gates held closed over the whole idle window
    read_activity $idle_vcd $scope idle
    foreach gate $coarse_gates {
        foreach pin {ENA GCLK} {
            lassign [pin_activity $gate/$pin] density duty origin
            if {$origin ne "vcd" || $density != 0 || $duty != 0} {
                problem "$gate/$pin in the idle dump: density $density, duty $duty ($origin), where the gate should be closed"
            }
        }
    }
    set idle [cell_power idle $groups]

    read_activity $workload_vcd $scope workload
    set workload [cell_power workload $groups]

    set ratio [expr {100.0 * $idle / $workload}]
    figure idle_cell_power_mw [format %.3f $idle]
    figure workload_cell_power_mw [format %.3f $workload]
    figure idle_to_workload_pct [format %.2f $ratio]
    if {$ratio > $ratio_limit} {
        problem [format "idle power is %.1f%% of the workload's, over %.0f%%" $ratio $ratio_limit]
    }
}
