source $::env(FLOW_DIR)/setup.tcl

read_stage 2_place
read_constraints
set block [ord::get_db_block]

# clock wires on M5 to M7, estimated on M5, at twice the width and spacing
set_wire_rc -clock -layer M5
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}

# coarse gates at the die centre, so that they form the first level
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set coarse_gates {u_sort_gate.u_icg u_engine_gate.u_icg}
set offset -3000
foreach name $coarse_gates {
    set gate [$block findInst $name]
    $gate setLocation [expr {$centre_x + $offset}] $centre_y
    incr offset 6000
}

# The x1 gates of synthesis left the tree at 370 ps of insertion: coarse gates as ICGx5 in LVT and
# fine gates as ICGx3 (in the grade's flavour) bring it to about 325 ps at SS.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
        continue
    }
    set size [expr {[$inst getName] in $coarse_gates ? "ICGx5_ASAP7_75t_L" : $grade_fine_gate}]
    $inst swapMaster [[ord::get_db] findMaster $size]
}
detailed_placement

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off here and get branches of their own after the tree.
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [[$iterm getInst] getName]
        }
    }
    if {$gate ni $coarse_gates} {
        error "cts: [$inst getName] is clocked from '$gate', not from a coarse gate"
    }
    dict lappend sram_gates $gate $inst
    $pin disconnect
}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $grade_tree_buffers \
    -max_skew 60 -apply_ndr none
assign_ndr -ndr clock_double -all_clocks

# Repair moved the sort gate 130 um west in an earlier run, behind two more tree levels, so the
# gates are fixed where the tree builder left them.
foreach name $coarse_gates {
    [$block findInst $name] setPlacementStatus FIRM
}

set ::clock_tree_built 1
estimate_parasitics -placement

# rising-edge arrival at a pin at SS, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin: $text"
    }
    expr {($early + $late) / 2}
}

proc new_buffer {master name x y} {
    set block [ord::get_db_block]
    # cells and nets share no name, which netlist readers refuse
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# SRAM branches: each gate's trunk takes one small head buffer, so that the gate's own load
# hardly changes, and the head feeds one driver for each mirrored pair. A pair's two clock pins
# face one channel and take one leaf buffer, a BUFx16f for their 53 fF, with a repeater halfway
# where the pair lies over 80 um from the gate.
set branches {}
dict for {gate macros} $sram_gates {
    set gate_inst [$block findInst $gate]
    lassign [$gate_inst getLocation] gate_x gate_y
    set name [string map {. _} $gate]_sram
    set head [new_buffer BUFx8_ASAP7_75t_L ${name}_head $gate_x [expr {$gate_y + 2000}]]
    [$head findITerm A] connect [[$gate_inst findITerm GCLK] getNet]
    set head_net [odb::dbNet_create $block ${name}_head]
    $head_net setSigType CLOCK
    [$head findITerm Y] connect $head_net

    set pairs {}
    foreach macro $macros {
        lassign [[$macro findITerm clk] getAvgXY] ok x y
        set pair [dict size $pairs]
        dict for {other members} $pairs {
            lassign [[[lindex $members 0] findITerm clk] getAvgXY] ok other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) < 30000} {
                set pair $other
            }
        }
        dict lappend pairs $pair $macro
    }

    dict for {pair members} $pairs {
        set pin_x 0
        set pin_y 0
        foreach macro $members {
            lassign [[$macro findITerm clk] getAvgXY] ok x y
            set pin_x [expr {$pin_x + $x / [llength $members]}]
            set pin_y [expr {$pin_y + $y / [llength $members]}]
        }
        set driver [new_buffer BUFx12_ASAP7_75t_L ${name}_${pair}_drive $gate_x [expr {$gate_y - 2000}]]
        [$driver findITerm A] connect $head_net
        set first $driver
        set distance [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
        if {$distance > 80000} {
            set middle [new_buffer BUFx12_ASAP7_75t_L ${name}_${pair}_middle \
                [expr {($pin_x + $gate_x) / 2}] [expr {($pin_y + $gate_y) / 2}]]
            set net [odb::dbNet_create $block ${name}_${pair}_middle]
            $net setSigType CLOCK
            [$driver findITerm Y] connect $net
            [$middle findITerm A] connect $net
            set driver $middle
        }
        set leaf_y [expr {$pin_y > $centre_y ? $pin_y - 3000 : $pin_y + 3000}]
        set leaf [new_buffer BUFx16f_ASAP7_75t_L ${name}_${pair}_leaf $pin_x $leaf_y]
        set net [odb::dbNet_create $block ${name}_${pair}_leaf]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        [$leaf findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_${pair}_pins]
        $net setSigType CLOCK
        [$leaf findITerm Y] connect $net
        foreach macro $members {
            [$macro findITerm clk] connect $net
        }
        dict set branches ${name}_$pair [list $first [lindex $members 0]]
    }
}
detailed_placement
estimate_parasitics -placement

# Each branch is delayed behind its driver until its macros see the clock within 15 ps before
# the mean register arrival.
set register_mean [mean_clock_arrival clk ss]
dict for {name branch} $branches {
    lassign $branch driver macro
    set pin [$macro getName]/clk
    set delays 0
    while {[clock_arrival $pin] < $register_mean - 15 && $delays < 24} {
        incr delays
        insert_buffer -net [[[$driver findITerm Y] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name ${name}_delay_buffer_$delays -net_name ${name}_delay_$delays
        estimate_parasitics -placement
    }
    puts [format "cts: %s, %d delay buffers, macros at %.1f ps against %.1f ps at the registers" \
        $name $delays [clock_arrival $pin] $register_mean]
}
detailed_placement

# Paths cross between the two clocks both ways, so ctrl_clk, whose tree is much smaller, is
# delayed at its root until its mean arrival is within 15 ps of clk's.
set control_root [[$block findBTerm ctrl_clk] getNet]
set delays 0
while {[mean_clock_arrival clk ss] - [mean_clock_arrival ctrl_clk ss] > 15 && $delays < 16} {
    incr delays
    insert_buffer -net [$control_root getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ctrl_clk_delay_buffer_$delays -net_name ctrl_clk_delay_$delays
    estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on ctrl_clk, mean arrival %.1f ps against %.1f ps on clk" \
    $delays [mean_clock_arrival ctrl_clk ss] [mean_clock_arrival clk ss]]
detailed_placement

# fabric lag behind the rd_ port registers, for func.sdc
set port_clocks {}
foreach pin [get_fanout -from [get_ports {rd_arready rd_rvalid rd_rdata[*] rd_rid[*] rd_rresp[*]}] -endpoints_only -flat] {
    lappend port_clocks [file dirname [get_full_name $pin]]/CLK
}
foreach pin [get_fanin -to [get_ports {rd_arvalid rd_araddr[*] rd_arid[*] rd_rready}] -startpoints_only -flat] {
    lappend port_clocks [get_full_name $pin]
}
set sum 0.0
set count 0
foreach pin [lsort -unique $port_clocks] {
    if {[llength [get_pins -quiet $pin]] == 1 && ![catch {clock_arrival $pin} arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
    }
}
set port_insertion [expr {$sum / max(1, $count)}]
set channel [open $build/fabric_lag.tcl w]
puts $channel [format "set fabric_lag %.1f" [expr {max(0.0, 350.0 - $port_insertion)}]]
close $channel
puts [format "cts: %d rd_ port registers at %.1f ps, fabric lag %.1f ps" \
    $count $port_insertion [expr {max(0.0, 350.0 - $port_insertion)}]]

# budgets now count from the tree's mean arrival
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Setup repair can size fine gates down to delay the registers behind them, which adds to the
# greatest insertion, so a grade can keep every gate at the size that the tree builder gave it.
if {$grade_keep_clock_gates} {
    foreach inst [$block getInsts] {
        if {[string match ICGx* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

write_stage 3_cts
