source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set check_name vt_share
set slvt_limit 28.0

run_check {
    set design [input_file DESIGN]
    set cells [liberty_cells [kit_liberty SS]]
    set block [read_design $design]
    set clock_cells [clock_network $block {clk ctrl_clk}]

    set total 0
    set slvt 0
    set unknown {}
    set forbidden 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![has_signal_pins $master]} {
            continue
        }
        set cell [$master getName]
        if {![dict exists $cells $cell]} {
            if {$cell ni $unknown} {
                lappend unknown $cell
            }
            continue
        }
        incr total
        if {[dict get $cells $cell flavour] ne "SLVT"} {
            continue
        }
        incr slvt

        # no SLVT in registers, gates or the clock tree
        set kind [dict get $cells $cell kind]
        set name [$inst getName]
        set role ""
        if {$kind in {ff latch gate}} {
            set role [dict get {ff flip-flop latch latch gate "clock gate"} $kind]
        } elseif {[dict exists $clock_cells $name] && [dict get $clock_cells $name role] eq "tree"} {
            set role "clock buffer"
        }
        if {$role ne ""} {
            if {$forbidden < 20} {
                problem "$name ($cell) is an SLVT $role"
            }
            incr forbidden
        }
    }
    foreach cell $unknown {
        problem "$cell is in no Liberty file of the kit"
    }
    if {$total == 0} {
        error "no standard cell in $design"
    }

    set share [expr {100.0 * $slvt / $total}]
    figure cells $total
    figure slvt_cells $slvt
    figure slvt_share_pct [format %.2f $share]
    figure slvt_clock_and_sequential $forbidden
    if {$share > $slvt_limit} {
        problem [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_limit]
    }
    if {$forbidden >= 20} {
        problem "$forbidden SLVT registers, gates or clock buffers in all"
    }
}
