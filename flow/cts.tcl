source $::env(FLOW_DIR)/setup.tcl

read_stage 2_place
read_constraints
set block [ord::get_db_block]

# clock wires on M5 to M7, estimated on M5, at twice the width and spacing
set_wire_rc -clock -layer M5
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}

# coarse gates at the die centre, where the root buffer lands, so that they form the first level
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set offset -3000
foreach name {u_sort_gate.u_icg u_engine_gate.u_icg} {
    set gate [$block findInst $name]
    $gate setLocation [expr {$centre_x + $offset}] $centre_y
    incr offset 6000
}
detailed_placement

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off before the tree and hung on its leaves afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set sram_clocks [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 60 -apply_ndr none
assign_ndr -ndr clock_double -all_clocks

# Each SRAM hangs on the tree net of its own coarse gate whose driver lies nearest to its clock
# pin. Only nets ahead of the fine gates qualify, since a fine gate's enable does not cover the
# SRAM, so the SRAMs see the clock about one gate delay before the flops behind fine gates.
proc register_tree_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
                set sinks 1
            }
        }
        if {$sinks} {
            lappend found $net
        }
    }
    return $found
}

dict for {name root} $sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] ok x y
    set best [$block findNet $root]
    set best_distance 1e18
    foreach net [register_tree_nets $best] {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                lassign [[$iterm getInst] getLocation] net_x net_y
                set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    $pin connect $best
    puts [format "cts: %s on %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

set ::clock_tree_built 1
estimate_parasitics -placement

# Paths cross between the two clocks both ways, so ctrl_clk, whose tree is much smaller, is
# delayed at its root until its mean arrival is within 15 ps of clk's.
set control_root [[$block findBTerm ctrl_clk] getNet]
set delays 0
while {[mean_clock_arrival clk ss] - [mean_clock_arrival ctrl_clk ss] > 15 && $delays < 16} {
    insert_buffer -net [$control_root getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ctrl_clk_delay -net_name ctrl_clk_delay
    estimate_parasitics -placement
    incr delays
}
puts [format "cts: %d delay buffers on ctrl_clk, mean arrival %.1f ps against %.1f ps on clk" \
    $delays [mean_clock_arrival ctrl_clk ss] [mean_clock_arrival clk ss]]
detailed_placement

# budgets now count from the tree's mean arrival
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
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
