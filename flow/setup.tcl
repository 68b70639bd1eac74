set platform $::env(PLATFORM_DIR)
set build $::env(LAYOUT_DIR)

# the grade's flow settings (flow/grade_GRADE.tcl), 1067 if GRADE is unset
set grade 1067
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
}
source $::env(FLOW_DIR)/grade_$grade.tcl

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# setup at SS, hold at FF, macros on their typical view in both
define_corners ss ff
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

proc read_stage {name} {
    read_db $::build/$name.odb
    set_routing_layers -signal M2-M7 -clock M5-M7
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::grade_layer_rc
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

set dont_use {}
set list [open $::env(DONT_USE_LIST)]
foreach line [split [string trim [read $list]] \n] {
    lappend dont_use [lindex $line 0]
}
close $list
set_dont_use $dont_use

# Stage checks, each an error, so that a stage stops on the fault: an unconstrained or unclocked
# endpoint, a loop, a macro off the grid or the core or on another macro, a supply pin left open.
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}

    # the first timing update may add the libraries' own warnings to the text
    set report [join [lsearch -all -inline -not -regexp [split $report \n] {^\[(INFO|WARNING) }] \n]
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints: check_setup is not clean"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name lies off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name reaches outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$open < 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are not on their net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
