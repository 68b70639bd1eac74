source $::env(FLOW_DIR)/setup.tcl

set eco $::env(ECO_DIR)
set kit $::env(KIT_DIR)

read_db $eco/base.odb
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# the base as it stands: every cell but fill and taps, with the registers, gates and macros that
# the tree clocks
proc counted {master} {
    expr {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

set base {}
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
        continue
    }
    set name [$inst getName]
    dict set base $name [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {[$master isSequential] || [$master isBlock]} {
        dict set sinks $name $inst
    }
}
set base_count [dict size $base]

proc pin_shapes {block} {
    set pins {}
    foreach term [$block getBTerms] {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$term getName] [lsort $shapes]
    }
    return $pins
}
set base_pins [pin_shapes $block]

proc outline {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
set base_outline [outline $block]

# connections of every signal net, to find the nets that the repairs touch
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set ends {}
        foreach iterm [$net getITerms] {
            lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $ends]
    }
    return $pins
}
set base_nets [net_pins $block]

# new RC: scaled layer values for the repairs' estimates, extraction with the scaled rules for timing
source $kit/layer_rc_update.tcl
set_wire_rc -clock -layer M5

proc extract {spef} {
    extract_parasitics -ext_model_file $::kit/rcx_update.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc report_timing_figures {stage} {
    puts "eco: timing $stage"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract $eco/base_new_rc.spef
report_timing_figures "of the base with the new RC"

# banned cells of the kit update, one a line: the cell, then its class
set banned {}
set list [open $kit/banned_cells.txt]
foreach line [split [read $list] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    dict set banned [lindex $words 0] [string trimleft [join [lrange $words 1 end]] "# "]
}
close $list
if {[dict size $banned] == 0} {
    error "eco: $kit/banned_cells.txt names no cell"
}

# the list also names flavours that this design does not read, which the timer would warn about
set barred {}
foreach cell [dict keys $banned] {
    if {[$db findMaster $cell] ne "NULL"} {
        lappend barred $cell
    }
}
set_dont_use $barred

proc banned_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [[$inst getMaster] getName]
        if {[dict exists $::banned $cell]} {
            dict lappend found [dict get $::banned $cell] $inst
        }
    }
    return $found
}

proc report_banned {stage found} {
    set total 0
    foreach class [lsort -unique [dict values $::banned]] {
        set count [expr {[dict exists $found $class] ? [llength [dict get $found $class]] : 0}]
        puts [format "eco: banned %s, %s: %d" $stage $class $count]
        incr total $count
    }
    puts "eco: banned $stage: $total"
    return $total
}

# Each banned instance takes the same cell in the nearest allowed flavour: LVT before RVT for an
# SLVT register, since its timing is closest.
set found [banned_instances]
set banned_before [report_banned before $found]
set missing {}
dict for {class insts} $found {
    foreach inst $insts {
        set cell [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> stem flavour]} {
            lappend missing "$cell ($class)"
            continue
        }
        set twin ""
        foreach other {L R SL} {
            set master [$db findMaster $stem$other]
            if {$other ne $flavour && $master ne "NULL" && ![dict exists $banned $stem$other]} {
                set twin $master
                break
            }
        }
        if {$twin eq ""} {
            lappend missing "$cell ($class)"
            continue
        }
        puts "eco: replaced [$inst getName] $cell by [$twin getName]"
        $inst swapMaster $twin
    }
}
if {[llength $missing]} {
    error "eco: no allowed equivalent of [join [lsort -unique $missing] {, }]"
}
set banned_after [report_banned after [banned_instances]]
if {$banned_after > 0} {
    error "eco: $banned_after banned instances are left after the replacement"
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "replace"} {
    exit
}

# Repairs on the extracted wires, sizing before buffering. Each runs only where an end misses its
# margin, because the hold repair otherwise pads hundreds of ends that already meet.
remove_fillers
global_route -start_incremental

# registers, gates and macros keep their size, so that no sink of the tree has to move
dict for {name inst} $sinks {
    $inst setDoNotTouch 1
}

set setup_margin 10
set hold_margin $grade_eco_hold_margin
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,vt_swap -skip_pin_swap -skip_gate_cloning
}
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup,vt_swap,buffer -skip_pin_swap -skip_gate_cloning
}
# Hold takes a delay buffer ahead of each pin that misses the margin on the extracted wires. The
# router's hold repair re-estimates every net from placement and, on a layout whose worst end
# missed by 2 ps, padded some 800 ends that met on the extracted wires.
set hold_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
if {[llength $hold_ends] > 100} {
    error "eco: [llength $hold_ends] ends miss the hold margin, too many for a delay buffer each"
}
set delay_cell BUFx2_ASAP7_75t_R
foreach path $hold_ends {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup < 4 * $setup_margin} {
        error [format "eco: %s misses hold by %.1f ps with only %.1f ps of setup" $name [get_property $path slack] $setup]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set stem [string map {. _ / _ [ _ ] {} $ {}} $name]

    # the sink keeps its size and place; only the net ahead of its pin changes
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] ok x y
        set sink [$iterm getInst]
        $sink setDoNotTouch 0
        set buffer [insert_buffer -load_pins $pin -buffer_cell $delay_cell \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name ${stem}_hold -net_name ${stem}_hold]
        $sink setDoNotTouch 1
    } else {
        # an output port: the delay buffer drives it from its pin
        set term [$block findBTerm $name]
        set box [[lindex [$term getBPins] 0] getBBox]
        set buffer [insert_buffer -net [[$term getNet] getName] -buffer_cell $delay_cell \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name ${stem}_hold -net_name ${stem}_hold]
    }
    puts [format "eco: %s at %.1f ps of hold slack, %.1f ps of setup, delay buffer %s" \
        $name [get_property $path slack] $setup [get_full_name $buffer]]
}

# The scan_en tree keeps its own buffers, since its nets are held. Where a load's slew there comes
# within 7% of the limit, the load gets a repeater halfway from the driver, a copy of the driver,
# because on the new RC sign-off read the far end of scan_en_root that much above the router.
# Sizing the driver up was tried and did not serve: the slew is set by the wire, and the new
# route of the net came out slower than the old one.
with_output_to_variable worst {report_check_types -max_slew -verbose}
if {![regexp {max slew\s+([0-9.]+)} $worst -> slew_limit]} {
    error "eco: no slew limit in the timer's report"
}
set slew_target [expr {0.93 * $slew_limit}]

foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin slew_max] > $slew_target} {
            lappend far [list $pin [get_property $pin slew_max] $iterm]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    if {$driver eq ""} {
        error "eco: $name has loads over [format %.1f $slew_target] ps of slew and no driver"
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set repeater_cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $repeater_cell]} {
        set repeater_cell BUFx4_ASAP7_75t_R
    }
    $net setDoNotTouch 0
    foreach load $far {
        lassign $load pin slew iterm
        lassign [$iterm getAvgXY] ok x y

        # a load that keeps its size, a clock gate for one, keeps it with the repeater ahead of it
        set load_inst [$iterm getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        set repeater [insert_buffer -load_pins $pin -buffer_cell $repeater_cell \
            -location [list [expr {($driver_x + $x) / 2000.0}] [expr {($driver_y + $y) / 2000.0}]] \
            -buffer_name ${name}_repeater -net_name ${name}_repeater]
        $load_inst setDoNotTouch $held
        puts [format "eco: %s at %.1f ps of slew, repeater %s" [get_full_name $pin] $slew [get_full_name $repeater]]
    }
    $net setDoNotTouch 1
}

# Every signal input meets a buffer or an inverter before any logic. Timing repair may take out
# a buffer that drove an input's only loads (a reset port's synchronizer flops, for one), and such
# a port gets a BUFx2 at its pin again.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getIoType] ne "INPUT"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name [$term getName]
    set stem [string map {[ _ ] {}} $name]
    set box [[lindex [$term getBPins] 0] getBBox]
    set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name ${stem}_port_buffer -net_name ${stem}_port]
    puts "eco: port $name meets logic directly, buffer [get_full_name $buffer]"
}

dict for {name inst} $sinks {
    $inst setDoNotTouch 0
}

# only new and resized cells are placed again, the registers among them where they stand
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base $name]} {
        continue
    }
    if {[lindex [dict get $base $name] 0] eq [[$inst getMaster] getName] || [dict exists $sinks $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes against the base, by kind
set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted $master]} {
        continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base $name] cell location orient
    if {$cell ne [$master getName]} {
        lappend resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $base] {
    if {![dict exists $present $name]} {
        lappend removed $name
    }
}
set changed [llength [lsort -unique [concat $added $removed $resized $moved]]]
set share [expr {100.0 * $changed / $base_count}]

# nets to route again: those whose pins changed, and those of cells that moved or took another footprint
set touched {}
set now_nets [net_pins $block]
dict for {name pins} $now_nets {
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [concat $moved $resized] {
    set inst [$block findInst $name]
    regsub {_ASAP7_75t_(L|R|SL)$} [lindex [dict get $base $name] 0] {} old_cell
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} new_cell
    if {$name ni $moved && $old_cell eq $new_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# The router goes over the whole die even for a few nets, so it is left out when nothing changed.
file delete -force $eco/route_drc.rpt
if {[dict size $touched] > 0} {
    detailed_route -output_drc $eco/route_drc.rpt -verbose 1
}
if {[file exists $eco/route_drc.rpt] && [file size $eco/route_drc.rpt] > 0} {
    error "eco: the router left violations, listed in $eco/route_drc.rpt"
}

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

# what the ECO must keep: macros, pins, outline and the clock tree's sinks where they stood
set faults {}
foreach name $moved {
    if {[dict exists $sinks $name]} {
        lappend faults "$name moved"
    }
}
foreach name $removed {
    if {[dict exists $sinks $name]} {
        lappend faults "$name was removed"
    }
}
if {[pin_shapes $block] ne $base_pins} {
    lappend faults "the pins differ from the base's"
}
if {[outline $block] ne $base_outline} {
    lappend faults "the die or core differs from the base's"
}
if {[llength $faults]} {
    error "eco: [join [lrange $faults 0 19] {; }]"
}
if {$share > 4.0} {
    error [format "eco: %d changed instances are %.2f%% of the base's %d, over 4%%" $changed $share $base_count]
}
set banned_final [report_banned final [banned_instances]]
if {$banned_final > 0} {
    error "eco: the repairs brought $banned_final banned instances back"
}

# cells and nets share no name, since the netlist readers of sign-off refuse it
foreach name $added {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: the new cell $name shares its name with a net"
    }
}

# record of the changes
set record [open $eco/changes.txt w]
puts $record [format "base instances, fill and taps left out: %d" $base_count]
puts $record "banned instances: $banned_before before, $banned_final after"
foreach kind {added removed resized moved} {
    puts $record [format "%s: %d" $kind [llength [set $kind]]]
}
puts $record [format "changed instances: %d, %.2f%% of the base's" $changed $share]
foreach kind {added removed resized moved} {
    foreach name [lsort [set $kind]] {
        set inst [$block findInst $name]
        set now [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        set was [expr {[dict exists $base $name] ? [lindex [dict get $base $name] 0] : "-"}]
        puts $record "$kind $name $was $now"
    }
}
close $record
foreach kind {added removed resized moved} {
    puts [format "eco: %s %d" $kind [llength [set $kind]]]
}
puts [format "eco: changed %d of %d instances, %.2f%%" $changed $base_count $share]

write_db $eco/gather_engine.odb
write_def $eco/gather_engine.def

extract $eco/gather_engine.spef
report_timing_figures "after the ECO"
report_clock_latency -digits 1
report_clock_skew -digits 1
