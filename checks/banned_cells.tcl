source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set check_name banned_cells

# The late kit update bans SLVT flip-flops and latches, and AOI and OAI cells of five inputs
# or more. Latch-based clock gates count as latches.
proc banned_classes {cells} {
    set banned [dict create]
    dict for {cell facts} $cells {
        set kind [dict get $facts kind]
        if {[dict get $facts flavour] eq "SLVT" && $kind in {ff latch gate}} {
            dict set banned $cell "SLVT $kind"
            continue
        }
        if {[dict get $facts inputs] < 5} {
            continue
        }
        foreach function [dict get $facts functions] {
            if {[is_and_or_invert $function]} {
                dict set banned $cell "AOI or OAI of [dict get $facts inputs] inputs"
            }
        }
    }
    return $banned
}

run_check {
    set design [input_file DESIGN]
    set cells [liberty_cells [kit_liberty SS]]
    set banned [banned_classes $cells]
    figure banned_cell_types [dict size $banned]
    if {[dict size $banned] == 0} {
        error "no banned cell derived from the Liberty files"
    }

    set block [read_design $design]
    set count 0
    set by_cell [dict create]
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[dict exists $banned $cell]} {
            incr count
            dict incr by_cell $cell
            if {$count <= 20} {
                puts "banned: [$inst getName] $cell ([dict get $banned $cell])"
            }
        }
    }
    dict for {cell number} $by_cell {
        puts [format "banned: %-28s %6d" $cell $number]
    }
    figure banned_cells $count
    if {$count > 0} {
        problem "$count instances of banned cells in [file tail $design]"
    }
}
