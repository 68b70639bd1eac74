source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set rev1 $::env(REV1_DIR)
set kit $::env(KIT_DIR)

read_db $rev1/base.odb
set_routing_layers -signal M2-M7 -clock M5-M7
set ::clock_tree_built 1
read_constraints
source $kit/layer_rc_update.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]

# the start, fill and taps left out
proc counted {master} {
    expr {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

set base {}
foreach inst [$block getInsts] {
    if {[counted [$inst getMaster]]} {
        dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
set base_count [dict size $base]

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

remove_fillers
global_route -start_incremental

# the patch written by scripts/eco_patch.py
source $rev1/patch.tcl

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "rev1: no instance $name"
    }
    return $inst
}

# scan enable and clock nets are held, and let go only for the new register's pins
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "rev1: [$inst getName] has no pin $pin"
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "rev1: the name $name is taken"
    }
    return [odb::dbNet_create $block $name]
}

# new registers: the scan twin of the synthesized flop, on the clock leaf, scan enable and chain
# of a changed register on the same clock, inserted after it in its chain
set added_registers {}
set reference_of {}
foreach entry $patch_registers {
    lassign $entry name state cell clock
    if {$state eq "changed"} {
        dict lappend reference_of $clock $name
    }
}
set new_outputs {}
foreach entry $patch_registers {
    lassign $entry name state cell clock
    if {$state ne "new"} {
        continue
    }
    set master [scan_master $cell]
    if {$master eq "" || ![dict exists $reference_of $clock]} {
        error "rev1: no scan twin or no register on clock $clock for the new register $name"
    }
    set placed 0
    foreach reference [dict get $reference_of $clock] {
        set neighbour [find_inst $reference]
        set chain_net [[$neighbour findITerm QN] getNet]
        set next {}
        foreach iterm [$chain_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next $iterm
            }
        }
        if {[llength $next] == 1} {
            set placed 1
            break
        }
    }
    if {!$placed} {
        error "rev1: no changed register on clock $clock has one chain successor for $name"
    }
    set flop [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [new_net "rev1_net_[llength $added_registers]_qn"]
    connect $flop QN $output
    foreach pin {CLK SE} {
        connect $flop $pin [[$neighbour findITerm $pin] getNet]
    }
    connect $flop SI $chain_net
    set successor [lindex $next 0]
    $successor disconnect
    $successor connect $output
    dict set new_outputs $name/QN $output
    lassign [$neighbour getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend added_registers $name
    puts "rev1: new register $name ($master) on [[[$flop findITerm CLK] getNet] getName] after $reference, ahead of [[$successor getInst] getName] in its chain"
}

# copied gates and their nets, each gate beside the register whose next state it computes
set owner {}
foreach entry $patch_cells {
    lassign $entry name cell near
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "rev1: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign [[find_inst $near] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set owner $name $near
}
foreach name $patch_nets {
    new_net $name
}

# a new register's output, or of the nets that carry a value the one whose driver stands
# nearest the point
proc patch_net {candidates x y} {
    if {[llength $candidates] == 1 && [string index [lindex $candidates 0] 0] eq "@"} {
        set key [string range [lindex $candidates 0] 1 end]
        if {![dict exists $::new_outputs $key]} {
            error "rev1: no new register output $key"
        }
        return [dict get $::new_outputs $key]
    }
    set best ""
    foreach name $candidates {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "rev1: no net $name in the database"
        }
        set distance 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
            }
        }
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return [lindex $best 0]
}

foreach entry $patch_connections {
    lassign $entry name pin candidates
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    connect $inst $pin [patch_net $candidates $x $y]
}

# Each changed register takes its new next state at the head of the buffers ahead of its D pin,
# so that the hold buffers that the router put there stay in the path.
proc buffer_cell {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set old_nets {}
foreach entry $patch_targets {
    lassign $entry name reference
    set flop [find_inst $name]
    set pin [$flop findITerm D]
    set net [$pin getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![buffer_cell $driver]} {
            break
        }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    if {$net ne "NULL"} {
        lappend old_nets [$net getName]
    }
    lassign [$flop getLocation] x y
    $pin disconnect
    $pin connect [patch_net $reference $x $y]
    puts "rev1: $name takes [[$pin getNet] getName] at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# dead gates: those whose outputs drive nothing, from the old next-state nets backwards
set swept {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [$driver isDoNotTouch]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
            lappend old_nets [$input getName]
        }
    }
    lappend swept [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
foreach entry $swept {
    puts "rev1: swept [join $entry { }]"
}

# Spare cells for later metal-only changes: a cluster at each point of a grid over the core,
# moved off the macros, until every standard-cell point lies within reach of one.
set spare_reach 40.0
set spare_kinds {
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
    nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R
    aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R
    flop0 SDFHx1_ASAP7_75t_R flop1 SDFHx1_ASAP7_75t_R
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# macros with a margin, in which no cluster stands
set keep_out 4.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $keep_out}] [expr {[$box yMin] / double($dbu) - $keep_out}] \
            [expr {[$box xMax] / double($dbu) + $keep_out}] [expr {[$box yMax] / double($dbu) + $keep_out}]]
    }
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# the nearest free point, searched on rings of 2 um
proc free_point {x y} {
    lassign $::core_box x0 y0 x1 y1
    for {set ring 0} {$ring < 60} {incr ring} {
        set best ""
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + 2.0 * $dx}]
                set py [expr {$y + 2.0 * $dy}]
                if {$px < $x0 + 3 || $px > $x1 - 6 || $py < $y0 + 3 || $py > $y1 - 3 || [on_macro $px $py]} {
                    continue
                }
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list $px $py $distance]
                }
            }
        }
        if {$best ne ""} {
            return [lrange $best 0 1]
        }
    }
    error "rev1: no free point near $x $y"
}

# the farthest standard-cell point from every cluster, on a 2 um grid
proc farthest_point {centres} {
    lassign $::core_box x0 y0 x1 y1
    set worst 0.0
    set where {}
    for {set x [expr {$x0 + 1.0}]} {$x < $x1} {set x [expr {$x + 2.0}]} {
        for {set y [expr {$y0 + 1.0}]} {$y < $y1} {set y [expr {$y + 2.0}]} {
            if {[on_macro $x $y]} {
                continue
            }
            set nearest 1e9
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set where [list $x $y]
            }
        }
    }
    return [list $worst $where]
}

set columns 6
set rows 4
while 1 {
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}]
            set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]
            lappend centres [free_point $x $y]
        }
    }
    lassign [farthest_point $centres] reach farthest
    puts [format "rev1: spare grid %d x %d, farthest standard-cell point %.1f um from a cluster (at %s)" $columns $rows $reach $farthest]
    if {$reach <= $spare_reach} {
        break
    }
    if {$columns * $rows >= 35} {
        error [format "rev1: %d clusters leave a point %.1f um from the nearest" [expr {$columns * $rows}] $reach]
    }
    if {($core_x1 - $core_x0) / $columns > ($core_y1 - $core_y0) / $rows} {
        incr columns
    } else {
        incr rows
    }
}

set spares {}
set cluster 0
foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
    set low [new_net ${prefix}_low]
    connect $tie L $low
    set members [list $tie]
    foreach {kind cell} $spare_kinds {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $low
            }
        }
        lappend members $inst
    }
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {int(($x + $offset) * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth] / double($dbu)}]
        $inst setDoNotTouch 1
        lappend spares $inst
    }
    $low setDoNotTouch 1
    puts [format "rev1: spare cluster %s at %.1f %.1f, %d cells" $prefix $x $y [llength $members]]
    incr cluster
}

# only the revision's cells are placed; every other cell keeps its place
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes against the start, functional and spare apart
set added {}
set added_spares {}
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
        if {[string match spare_* $name]} {
            lappend added_spares $name
        } else {
            lappend added $name
        }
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
set functional [llength [lsort -unique [concat $added $removed $resized $moved]]]
set functional_share [expr {100.0 * $functional / $base_count}]
set spare_share [expr {100.0 * [llength $added_spares] / $base_count}]
set whole_share [expr {100.0 * ($functional + [llength $added_spares]) / $base_count}]

# nets to route: those whose pins changed
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "rev1: [dict size $touched] nets to route"

set record [open $rev1/changes.txt w]
puts $record [format "start instances, fill and taps left out: %d" $base_count]
foreach kind {added removed resized moved} {
    puts $record [format "%s: %d" $kind [llength [set $kind]]]
}
puts $record [format "functional change: %d instances, %.3f%% of the start" $functional $functional_share]
puts $record [format "spare cells: %d in %d clusters, %.3f%% of the start" [llength $added_spares] $cluster $spare_share]
puts $record [format "whole change: %.3f%% of the start" $whole_share]
puts $record [format "farthest standard-cell point from a spare cluster: %.1f um" $reach]
foreach kind {added removed resized moved} {
    foreach name [lsort [set $kind]] {
        set inst [$block findInst $name]
        set now [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
        set was [expr {[dict exists $base $name] ? [lindex [dict get $base $name] 0] : "-"}]
        puts $record "$kind $name $was $now"
    }
}
close $record

set spare_list [open $rev1/spare_cells.txt w]
puts $spare_list "# spare cells of revision 1, written by make rev1 (flow/rev1_patch.tcl): instance, cell, lower left corner x and y in um"
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $spare_list [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $spare_list

foreach kind {added removed resized moved} {
    puts [format "rev1: %s %d" $kind [llength [set $kind]]]
}
puts [format "rev1: functional change %d of %d instances, %.3f%%" $functional $base_count $functional_share]
puts [format "rev1: spare cells %d, %.3f%%; whole change %.3f%%" [llength $added_spares] $spare_share $whole_share]
if {$functional_share > 0.1} {
    error [format "rev1: the functional change is %.3f%% of the start's instances, over 0.1%%" $functional_share]
}
if {$whole_share > 0.6} {
    error [format "rev1: the whole change is %.3f%% of the start's instances, over 0.6%%" $whole_share]
}
write_db $rev1/1_patch.odb

global_route -end_incremental
file delete -force $rev1/route_drc.rpt
detailed_route -output_drc $rev1/route_drc.rpt -verbose 1
if {[file exists $rev1/route_drc.rpt] && [file size $rev1/route_drc.rpt] > 0} {
    error "rev1: the router left violations, listed in $rev1/route_drc.rpt"
}
write_db $rev1/2_route.odb
