source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set check_name floorplan
set target_utilisation 52.0
set utilisation_tolerance 0.5
set target_aspect 1.4
set aspect_tolerance 0.01
set least_keepout 1.0
set chain_count 24
set chain_balance 0.05
set top_signal_layer 7
set supply_layers {M8 M9}

set pin_sides {
    {rd_*} north
    {clk} north
    {rst_n} north
    {rid_*} west
    {csr_*} west
    {ctrl_clk} west
    {ctrl_rst_n} west
    {out_*} east
    {scan_*} south
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

# clock port behind buffers, inverters and clock gates
proc clock_root {net} {
    set seen 0
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || [incr seen] > 200} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            set input [input_iterm $inst]
        } else {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# scan inputs and ports reached from a net through repeaters: {kind object inversions}
proc chain_sinks {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$iterm getMTerm] eq [[$inst getMaster] findMTerm SI]} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_repeater $inst]} {
                set output [output_iterm $inst]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
    }
    return $found
}

proc check_outline {block} {
    set die [$block getDieArea]
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    figure die_width_um [format %.2f $die_width]
    figure die_height_um [format %.2f $die_height]
    figure die_aspect [format %.4f $aspect]
    if {abs($aspect / $::target_aspect - 1.0) > $::aspect_tolerance} {
        problem [format "die aspect %.3f is not %.1f:1 within %.0f%%" $aspect $::target_aspect [expr {100 * $::aspect_tolerance}]]
    }
}

proc synthesized_area {path} {
    set db [ord::get_db]
    set area 0.0
    set cells 0
    set netlist [open $path]
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} {
            continue
        }
        set master [$db findMaster $cell]
        if {$master eq "NULL" || [$master isBlock]} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
    }
    close $netlist
    if {$cells == 0} {
        error "no standard cell found in $path"
    }
    figure synthesized_cells $cells
    return $area
}

proc check_utilisation {block netlist} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
        if {[is_macro $inst]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set start [expr {100.0 * ([synthesized_area $netlist] + $macro_area) / $core_area}]
    set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    figure core_area_um2 [format %.0f $core_area]
    figure macro_area_um2 [format %.0f $macro_area]
    figure starting_utilisation_pct [format %.2f $start]
    figure placed_utilisation_pct [format %.2f $placed]
    if {abs($start - $::target_utilisation) > $::utilisation_tolerance} {
        problem [format "starting utilisation %.2f%% is not %.0f%% within %.1f points" $start $::target_utilisation $::utilisation_tolerance]
    }
}

proc check_macros {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[is_macro $inst]} {
            lappend macros $inst
        }
    }
    figure macros [llength $macros]
    if {[llength $macros] == 0} {
        problem "no macro in the layout"
        return
    }

    # orientation and line-buffer pairs
    set mirrored {}
    set plain {}
    foreach inst $macros {
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            problem "[$inst getName] is $orient, not R0 or MY"
        }
        if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
            if {$orient eq "MY"} {
                lappend mirrored $inst
            } else {
                lappend plain $inst
            }
        }
    }
    if {[llength $mirrored] != 2 || [llength $plain] != 2} {
        problem "line buffer: [llength $mirrored] MY and [llength $plain] R0 macros, not two mirrored pairs"
    }
    foreach west $mirrored {
        set box [$west getBBox]
        set partner ""
        set gap 1e9
        foreach east $plain {
            set other [$east getBBox]
            set distance [expr {[$other xMin] - [$box xMax]}]
            if {[$other yMin] == [$box yMin] && $distance >= 0 && $distance < $gap} {
                set partner $east
                set gap $distance
            }
        }
        if {$partner eq ""} {
            problem "line buffer: [$west getName] has no R0 partner east of it on its row"
            continue
        }
        set plain [lsearch -all -inline -not -exact $plain $partner]
        figure line_pair_channel_um [format %.2f [microns $gap]]
    }

    # cells kept clear of every macro
    set reach [expr {int(20 * 1000)}]
    set keepout [expr {int($::least_keepout * 1000)}]
    set cells {}
    foreach inst [$block getInsts] {
        if {![is_macro $inst] && [$inst isPlaced]} {
            set cell [$inst getBBox]
            lappend cells [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        }
    }
    set smallest 1e9
    foreach macro $macros {
        set box [$macro getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        set right [$box xMax]
        set top [$box yMax]
        set clearance 1e9
        foreach cell $cells {
            lassign $cell x0 y0 x1 y1
            set dx [expr {max($left - $x1, $x0 - $right, 0)}]
            set dy [expr {max($bottom - $y1, $y0 - $top, 0)}]
            if {$dx > $reach || $dy > $reach} {
                continue
            }
            set clearance [expr {min($clearance, max($dx, $dy))}]
        }
        if {$clearance < $keepout} {
            problem [format "%s: a cell lies %.2f um from it, inside the %.1f um keep-out" \
                [$macro getName] [microns $clearance] $::least_keepout]
        }
        set smallest [expr {min($smallest, $clearance)}]
    }
    if {$smallest < 1e9} {
        figure keepout_min_um [format %.2f [microns $smallest]]
    }
}

proc pin_side {block bterm} {
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

proc check_pins {block} {
    set wrong 0
    set checked 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set expected ""
        foreach {pattern side} $::pin_sides {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            problem "pin $name has no assigned side"
            incr wrong
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            problem "pin $name is not placed"
            incr wrong
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[layer_number [[$box getTechLayer] getName]] > $::top_signal_layer} {
                    problem "pin $name is on [[$box getTechLayer] getName]"
                }
            }
        }
        set side [pin_side $block $bterm]
        incr checked
        if {$side ne $expected} {
            if {$wrong < 20} {
                problem "pin $name is on the $side edge, not $expected"
            }
            incr wrong
        }
    }
    figure pins_checked $checked
    figure pins_misplaced $wrong
    if {$wrong >= 20} {
        problem "$wrong pins in all are off their edge"
    }
}

proc check_scan {block} {
    set flops {}
    set unscanned {}
    set spares 0
    set stitched 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} {
            continue
        }
        if {[is_spare $inst]} {
            incr spares
            continue
        }
        if {[is_scan_flop $inst]} {
            lappend flops $inst
            if {[[$inst findITerm SI] getNet] ne "NULL"} {
                incr stitched
            }
        } elseif {[[$inst getMaster] findMTerm RESETN] eq "NULL" && [[$inst getMaster] findMTerm SETN] eq "NULL"} {
            lappend unscanned [$inst getName]
        }
    }
    figure scan_flops [llength $flops]
    figure unscanned_flops [llength $unscanned]
    figure spare_flops $spares
    foreach name [lrange $unscanned 0 9] {
        problem "flop $name is not a scan flop and has no asynchronous reset"
    }
    if {[llength $flops] == 0} {
        problem "no scan flop in the layout"
        return
    }
    if {$stitched == 0} {
        note "no chain is stitched in this layout yet, so the chain checks were not run"
        return
    }

    set lengths {}
    set visited [dict create]
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            problem "chain $chain: no net at scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set inversions 0
        set domains {}
        set ended ""
        while {1} {
            set sinks [chain_sinks $net]
            if {[llength $sinks] != 1} {
                set names {}
                foreach sink $sinks {
                    lassign $sink kind object
                    lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
                }
                problem "chain $chain: [llength $sinks] scan loads after stage $length ($names)"
                break
            }
            lassign [lindex $sinks 0] kind object count
            incr inversions $count
            if {$kind eq "port"} {
                set ended $object
                break
            }
            if {[dict exists $visited [$object getName]]} {
                problem "chain $chain: [$object getName] is reached twice"
                break
            }
            dict set visited [$object getName] $chain
            incr length
            incr inversions
            set root [clock_root [[$object findITerm CLK] getNet]]
            if {$root ni $domains} {
                lappend domains $root
            }
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                problem "chain $chain: [$object getName] drives nothing"
                break
            }
        }
        if {$ended ne "scan_out\[$chain\]"} {
            problem "chain $chain ends at '$ended', not scan_out\[$chain\]"
        }
        if {[llength $domains] != 1} {
            problem "chain $chain spans clock domains: $domains"
        }
        set root [lindex $domains 0]
        lappend lengths $length
        puts [format "chain %2d  %-8s %5d flops  %s" $chain $root $length \
            [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
    }

    figure scan_chains [llength $lengths]
    figure scan_flops_chained [dict size $visited]
    if {[dict size $visited] != [llength $flops]} {
        problem "[expr {[llength $flops] - [dict size $visited]}] scan flops lie on no chain"
    }
    if {[llength $lengths] == 0} {
        return
    }
    figure scan_chain_longest [tcl::mathfunc::max {*}$lengths]
    figure scan_chain_shortest [tcl::mathfunc::min {*}$lengths]

    # Shift time is set by the longest chain, so balance is judged against the mean over every
    # chain, whichever clock domain it lies in.
    set mean [expr {[tcl::mathfunc::double [dict size $visited]] / $::chain_count}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set over [expr {$mean > 0 ? ($longest - $mean) / $mean : 0.0}]
    figure scan_chain_mean [format %.1f $mean]
    figure scan_longest_over_mean_pct [format %.2f [expr {100 * $over}]]
    if {$over > $::chain_balance} {
        problem [format "the longest chain holds %d flops, %.1f%% over the mean of %.1f" $longest [expr {100 * $over}] $mean]
    }
}

proc check_flow_layers {flow_dir} {
    set found 0
    foreach path [glob -nocomplain $flow_dir/*.tcl] {
        set channel [open $path]
        set text [read $channel]
        close $channel
        foreach {line} [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
            foreach {option range} [lrange $line 1 end] {
                if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> bottom top]} {
                    problem "[file tail $path]: can't read '$option $range'"
                    continue
                }
                incr found
                figure top_layer[string map {- _} $option] $top
                if {[layer_number $top] > $::top_signal_layer} {
                    problem "[file tail $path]: $option routes up to $top"
                }
            }
        }
        foreach {match option layer} [regexp -all -inline {(-max_routing_layer|-top_routing_layer|MAX_ROUTING_LAYER)\s+(M[0-9]+)} $text] {
            if {[layer_number $layer] > $::top_signal_layer} {
                problem "[file tail $path]: $option $layer"
            }
        }
    }
    if {$found == 0} {
        problem "no set_routing_layers in $flow_dir"
    }
}

proc check_supply_layers {block} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            problem "no supply net $name"
            continue
        }
        set layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
        figure supply_layers_$name [join [lsort -dictionary $layers] ,]
        foreach layer $::supply_layers {
            if {$layer ni $layers} {
                problem "$name has no straps on $layer"
            }
        }
    }
}

# Wires are read from the DEF text: there are too many segments to walk one by one.
proc check_signal_wires {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\nNETS " $text]
    if {$start < 0} {
        error "$path has no NETS section"
    }
    set end [string first "\nEND NETS" $text $start]
    set section [string range $text $start $end]
    set high 0
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M[0-9]+)\s} $section] {
        if {[layer_number $layer] > $::top_signal_layer} {
            incr high
        }
    }
    set wired [regexp -all {(?:ROUTED|FIXED|COVER)\s+M[0-9]+\s} $section]
    figure signal_wires_above_M$::top_signal_layer $high
    if {$wired == 0} {
        note "[file tail $path] has no signal wiring yet"
    }
    if {$high > 0} {
        problem "$high signal wire segments above M$::top_signal_layer in [file tail $path]"
    }
}

# macro places and orientations read from another layout's DEF text
proc def_macros {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set places [dict create]
    foreach {match name master x y orient} [regexp -all -inline \
            {\n\s*-\s+(\S+)\s+(fakeram\S*)\s[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
        set orient [string map {FN MY FS MX FW MYR90 FE MXR90 N R0 S R180 W R90 E R270} $orient]
        dict set places [string map {\\ {}} $name] [list $master $x $y $orient]
    }
    if {[dict size $places] == 0} {
        error "[file tail $path] places no macro"
    }
    return $places
}

# a shape of a pin placed at x y, in DEF orientation orient, as the box that it covers
proc placed_box {x0 y0 x1 y1 x y orient} {
    set corners {}
    foreach {px py} [list $x0 $y0 $x1 $y1] {
        switch $orient {
            N {lappend corners $px $py}
            S {lappend corners [expr {-$px}] [expr {-$py}]}
            W {lappend corners [expr {-$py}] $px}
            E {lappend corners $py [expr {-$px}]}
            FN {lappend corners [expr {-$px}] $py}
            FS {lappend corners $px [expr {-$py}]}
            FW {lappend corners $py $px}
            FE {lappend corners [expr {-$py}] [expr {-$px}]}
            default {error "unknown orientation $orient"}
        }
    }
    lassign $corners ax ay bx by
    list [expr {min($ax, $bx) + $x}] [expr {min($ay, $by) + $y}] [expr {max($ax, $bx) + $x}] [expr {max($ay, $by) + $y}]
}

# {die pins} of another layout's DEF text: the die's corners, and each pin's shapes as a
# sorted list of {layer xmin ymin xmax ymax}
proc def_outline_and_pins {path} {
    set text [read_text $path]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    if {![regexp {\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> def_units] || $def_units != $units} {
        error "[file tail $path] is not in $units units a micron"
    }
    if {![regexp {\nDIEAREA\s+([^;]*);} $text -> points]} {
        error "[file tail $path] has no DIEAREA"
    }
    set die [regexp -all -inline {\-?\d+} $points]

    set pins [dict create]
    set start [string first "\nPINS " $text]
    if {$start < 0} {
        return [list $die $pins]
    }
    set section [string range $text $start [string first "\nEND PINS" $text $start]]
    foreach entry [lrange [split $section ";"] 1 end-1] {
        set tokens [regexp -all -inline {\S+} $entry]
        set first [lsearch -exact $tokens -]
        if {$first < 0} {
            error "[file tail $path]: can't read the pin entry '[string range [string trim $entry] 0 60]'"
        }
        set name [string map {\\ {}} [lindex $tokens $first+1]]
        set shapes {}
        set pending {}
        for {set index $first} {$index < [llength $tokens]} {incr index} {
            switch [lindex $tokens $index] {
                LAYER {
                    set layer [lindex $tokens $index+1]
                    set open [lsearch -exact -start $index $tokens (]
                    lassign [lrange $tokens $open+1 $open+6] x0 y0 close open2 x1 y1
                    if {$close ne ")" || $open2 ne "(" || ![string is integer -strict $x1]} {
                        error "[file tail $path]: can't read a shape of pin $name"
                    }
                    lappend pending [list $layer $x0 $y0 $x1 $y1]
                }
                POLYGON - VIA {
                    error "[file tail $path]: pin $name has a [lindex $tokens $index] shape, which is not compared"
                }
                PLACED - FIXED - COVER {
                    lassign [lrange $tokens $index+1 $index+5] open x y close orient
                    if {$open ne "(" || $close ne ")" || ![string is integer -strict $y]} {
                        error "[file tail $path]: can't read the place of pin $name"
                    }
                    foreach shape $pending {
                        lassign $shape layer x0 y0 x1 y1
                        lappend shapes [list $layer {*}[placed_box $x0 $y0 $x1 $y1 $x $y $orient]]
                    }
                    set pending {}
                }
            }
        }
        dict set pins $name [lsort $shapes]
    }
    return [list $die $pins]
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

proc shape_text {shapes} {
    set parts {}
    foreach shape [lrange $shapes 0 2] {
        lassign $shape layer x0 y0 x1 y1
        lappend parts [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    }
    if {[llength $shapes] > 3} {
        lappend parts "and [expr {[llength $shapes] - 3}] more"
    }
    if {[llength $parts] == 0} {
        return "no shape"
    }
    join $parts ", "
}

# The grade and the ECO must drop into the base's place on the chip: the same die, every macro
# where the base has it, and every pin on the same layer at the same place and size.
proc check_against_base {block base_def} {
    set base [def_macros $base_def]
    set moved 0
    foreach inst [$block getInsts] {
        if {![is_macro $inst]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        lassign [$inst getLocation] x y
        set place [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {![dict exists $base $name]} {
            problem "$name is not in the base layout"
            incr moved
        } elseif {[dict get $base $name] ne $place} {
            problem "$name lies at $place, the base at [dict get $base $name]"
            incr moved
        }
        dict unset base $name
    }
    foreach name [dict keys $base] {
        problem "$name of the base layout is missing"
        incr moved
    }
    figure macros_moved_from_base $moved

    lassign [def_outline_and_pins $base_def] base_die base_pins
    set die [$block getDieArea]
    set own_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$own_die ne $base_die} {
        set own_text [join [lmap value $own_die {format %.3f [microns $value]}]]
        set base_text [join [lmap value $base_die {format %.3f [microns $value]}]]
        problem "die area ($own_text) differs from the base's ($base_text)"
    }

    set compared 0
    set differing 0
    foreach bterm [$block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        set shapes [pin_shapes $bterm]
        incr compared
        if {![dict exists $base_pins $name]} {
            set text "pin $name is not in the base layout"
        } elseif {[dict get $base_pins $name] ne $shapes} {
            set text "pin $name differs from the base: [shape_text $shapes] here, [shape_text [dict get $base_pins $name]] there"
        } else {
            set text ""
        }
        dict unset base_pins $name
        if {$text ne ""} {
            if {$differing < 20} {
                problem $text
            }
            incr differing
        }
    }
    foreach name [dict keys $base_pins] {
        if {$differing < 20} {
            problem "pin $name of the base layout is missing"
        }
        incr differing
    }
    figure pins_compared_with_base $compared
    figure pins_differing_from_base $differing
    if {$differing >= 20} {
        problem "$differing pins in all differ from the base's"
    }
}

run_check {
    set def [input_file PLACED_DEF]
    set netlist [input_file SYNTH_NETLIST]
    set flow_dir [setting FLOW_DIR]
    if {![file isdirectory $flow_dir]} {
        error "FLOW_DIR: no folder $flow_dir"
    }

    set block [read_design $def]
    if {[setting CHECK_PARTS all] eq "scan"} {
        check_scan $block
    } else {
        check_outline $block
        check_utilisation $block $netlist
        check_macros $block
        check_pins $block
        check_scan $block
        check_flow_layers $flow_dir
        check_supply_layers $block
        check_signal_wires $def
        if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} {
            check_signal_wires [input_file ROUTED_DEF]
        }
        if {[info exists ::env(BASE_DEF)] && $::env(BASE_DEF) ne ""} {
            check_against_base $block [input_file BASE_DEF]
        }
    }
}
