source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design gather_engine
read_constraints
set block [ord::get_db_block]

# die from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / 0.52}]
set core_width [expr {sqrt($core_area * 1.4)}]

# the macro rows set a floor: ten sort and view macros with five 14 um channels in the south
# row, and the line buffer, a 20 um strip above it and a 20 um middle band in height
set sort_width 16.72
set sort_height 84.0
set line_width 33.25
set line_height 46.8
set sort_channel 14.0
set line_channel 20.0
set back_gap 2.16
set south_row [expr {10 * $sort_width + 5 * $sort_channel + 4 * $back_gap}]
set least_width [expr {$south_row + 20.0}]
set least_height [expr {$sort_height + 20.0 + $line_height + 20.0}]
set core_width [expr {max($core_width, $least_width, 1.4 * $least_height)}]

set margin 2.16
set sites [expr {int(ceil($core_width / 0.054))}]
set rows [expr {int(ceil($core_width / 1.4 / 0.27))}]

# a grade that must fit another's outline states its core in sites and rows
if {[llength $grade_core]} {
    set sites [dict get $grade_core sites]
    set rows [dict get $grade_core rows]
}
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# macros by query
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# Each pair turns its pin edges towards a shared channel: the west macro is mirrored (MY), so
# its pins face east, and the east macro stays R0 with its pins facing west.
proc place_pair {west east x y width channel} {
    place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
    place_macro -macro_name $east -location [list [snap_up [expr {$x + $width + $channel}] 0.054] $y] -orientation R0 -exact
    foreach name [list $west $east] {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }
}

# sort buffers west and view store east along the south edge, flush with the east edge
set pair_width [expr {2 * $sort_width + $sort_channel}]
set pitch [snap_up [expr {$pair_width + $back_gap}] 0.432]
set x [snap [expr {$core_right - 4 * $pitch - $pair_width}] 0.432]
foreach pair {0 1 2} {
    set low [find_macros fakeram_256x128 "^u_sorter\\.g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_low\\.u_macro$"]
    set high [find_macros fakeram_256x128 "^u_sorter\\.g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_high\\.u_macro$"]
    if {[llength $low] == 1 && [llength $high] == 1} {
        place_pair [lindex $low 0] [lindex $high 0] $x $core_bottom $sort_width $sort_channel
    }
    set x [expr {$x + $pitch}]
}
foreach pair {0 1} {
    set west [find_macros fakeram_256x128 "^u_reorder\\.g_bank\\\\?\\\[[expr {2 * $pair}]\\\\?\\\]\\.u_view\\.u_macro$"]
    set east [find_macros fakeram_256x128 "^u_reorder\\.g_bank\\\\?\\\[[expr {2 * $pair + 1}]\\\\?\\\]\\.u_view\\.u_macro$"]
    if {[llength $west] == 1 && [llength $east] == 1} {
        place_pair [lindex $west 0] [lindex $east 0] $x $core_bottom $sort_width $sort_channel
    }
    set x [expr {$x + $pitch}]
}

# line buffer under the north edge, one bank to a mirrored pair, leaving a 20 um strip above
set bank_width [expr {2 * $line_width + $line_channel}]
set pitch [snap_up [expr {$bank_width + $back_gap}] 0.432]
set x [snap [expr {($core_left + $core_right - $pitch - $bank_width) / 2}] 0.432]
set y [snap [expr {$core_top - 20.0 - $line_height}] 2.16]
foreach bank {0 1} {
    set low [find_macros fakeram7_64x256 "^u_compactor\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_low\\.u_macro$"]
    set high [find_macros fakeram7_64x256 "^u_compactor\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_high\\.u_macro$"]
    if {[llength $low] == 1 && [llength $high] == 1} {
        place_pair [lindex $low 0] [lindex $high 0] $x $y $line_width $line_channel
    }
    set x [expr {$x + $pitch}]
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: macros without a place: $unplaced"
}
check_macros

# The pin channels are kept free of cells: rows stop 7 um short of every macro, which clears the
# 14 um sort channels, and the 6 um left in each 20 um line-buffer channel is blocked for the
# placer. That blockage is soft, since tapcell has put fixed endcaps there.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 7 -halo_width_y 1.08
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256" || [$inst getOrient] ne "MY"} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMax] / 1000.0 + 6.9}]
    create_blockage -soft -region [list $left [expr {[$box yMin] / 1000.0}] [expr {$left + $line_channel - 13.8}] [expr {[$box yMax] / 1000.0}]]
}

swap_scan_flops

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl

write_stage 1_floorplan
