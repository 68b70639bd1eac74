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

# the kit update's own list, a cell and its class on each line
proc listed_cells {path} {
    set listed [dict create]
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {![regexp {^\s*([A-Za-z0-9_]+)\s+([A-Za-z0-9_]+)\s*$} $line -> cell class]} {
            error "[file tail $path] line $number: can't read '$line'"
        }
        dict set listed $cell $class
    }
    if {[dict size $listed] == 0} {
        error "[file tail $path] lists no cell"
    }
    return $listed
}

run_check {
    set design [input_file DESIGN]
    set cells [liberty_cells [kit_liberty SS]]
    set banned [banned_classes $cells]
    figure banned_cell_types [dict size $banned]
    if {[dict size $banned] == 0} {
        error "no banned cell derived from the Liberty files"
    }

    # The kit update's list adds its cells to those derived here. Both follow the same rule, so
    # a derived cell missing from the list points at a stale list.
    if {[info exists ::env(BANNED_LIST)] && $::env(BANNED_LIST) ne ""} {
        set list_path [input_file BANNED_LIST]
        set listed [listed_cells $list_path]
        figure banned_cell_types_listed [dict size $listed]
        set unlisted {}
        foreach cell [dict keys $banned] {
            if {![dict exists $listed $cell]} {
                lappend unlisted $cell
            }
        }
        if {[llength $unlisted]} {
            note "[llength $unlisted] derived banned cells are not in [file tail $list_path]: [lrange $unlisted 0 9]"
        }
        dict for {cell class} $listed {
            if {![dict exists $banned $cell]} {
                dict set banned $cell "listed in [file tail $list_path] as $class"
            }
        }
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
