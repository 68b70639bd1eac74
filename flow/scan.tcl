# ASAP7's scan flops (SDFH, SDFL) have QN only, like the flops that synthesis uses, so the swap
# keeps each flop's polarity. Each chain inverts at every stage: SI takes the previous QN.

proc scan_master {name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavour]} {
        return "SDF${edge}x${drive}_ASAP7_75t_$flavour"
    }
    return ""
}

# the reset synchronizers' first two stages stay plain, since their reset is asynchronous
proc synchronizer_stage {name} {
    regexp {^u_(core|ctrl)_reset\.(meta_n|sync_n)} $name
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0

    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [scan_master [[$inst getMaster] getName]]
        if {$master eq "" || [synchronizer_stage $name]} {
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $master] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }

    # inferred gates come with their test enable tied low: in shift mode every gate must pass the clock
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_enable} {
            $enable disconnect
            $enable connect $scan_enable
            incr opened
        }
    }
    puts "scan: $swapped flops swapped, $opened clock gates given scan_en"
}

# root clock port behind buffers, inverters and clock gates
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc chain_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# After a first global placement: each domain gets chains in proportion to its flops, its
# flops are cut into vertical stripes of equal count, and each chain runs up the west half of
# its stripe and down the east half, so that it starts and ends near the scan pins in the south.
proc stitch_scan_chains {{count 24}} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ni {clk ctrl_clk}} {
            error "scan: [$inst getName] is clocked from '$root'"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $inst $x $y]
    }

    set total 0
    dict for {root flops} $domains {
        incr total [llength $flops]
    }
    set control 0
    if {[dict exists $domains ctrl_clk]} {
        set control [expr {max(1, round($count * [llength [dict get $domains ctrl_clk]] / double($total)))}]
    }
    set plan [list clk [expr {$count - $control}] ctrl_clk $control]

    set chain 0
    foreach {root chains} $plan {
        if {$chains == 0} {
            continue
        }
        set flops [lsort -integer -index 1 [dict get $domains $root]]
        set size [llength $flops]
        for {set stripe 0} {$stripe < $chains} {incr stripe} {
            set first [expr {$stripe * $size / $chains}]
            set last [expr {($stripe + 1) * $size / $chains - 1}]
            set members [lrange $flops $first $last]
            set half [expr {[llength $members] / 2}]
            set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
            set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
            set order [concat $up $down]

            set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set previous ""
            foreach entry $order {
                set inst [lindex $entry 0]
                set input [$inst findITerm SI]
                $input disconnect
                if {$previous eq ""} {
                    $input connect $scan_in
                } else {
                    $input connect [chain_net $block [$previous findITerm QN] "scan_chain_${chain}_[$previous getId]"]
                }
                set previous $inst
            }

            # the RTL ties each scan output low: drop that driver and hang the port on the last QN
            set port [$block findBTerm "scan_out\[$chain\]"]
            set tied [$port getNet]
            $port disconnect
            $port connect [chain_net $block [$previous findITerm QN] "scan_chain_${chain}_out"]
            if {[llength [$tied getBTerms]] == 0} {
                foreach iterm [$tied getITerms] {
                    set inst [$iterm getInst]
                    $iterm disconnect
                    if {[string match TIE* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbNet_destroy $tied
            }
            puts [format "scan: chain %2d on %-8s %5d flops" $chain $root [llength $order]]
            incr chain
        }
    }
}

# scan_en reaches every scan flop and clock gate. Left to repair it became a chain of some 16
# buffers, so it gets a tree here: loads are cut into strips by x and runs by y, each run of
# at most 24 pins under one buffer, and the buffers are grouped again the same way.
proc buffer_scan_enable {{cluster 24}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_net [$block findNet scan_en]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $iterm $x $y]
        }
    }

    set level 0
    set buffers 0
    while {[llength $loads] > $cluster} {
        set groups [expr {int(ceil([llength $loads] / double($cluster)))}]
        set strips [expr {int(ceil(sqrt($groups)))}]
        set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
        set sorted [lsort -integer -index 1 $loads]
        set next {}
        set index 0
        for {set first 0} {$first < [llength $sorted]} {incr first $per_strip} {
            set strip [lsort -integer -index 2 [lrange $sorted $first [expr {$first + $per_strip - 1}]]]
            for {set start 0} {$start < [llength $strip]} {incr start $cluster} {
                set members [lrange $strip $start [expr {$start + $cluster - 1}]]
                set sum_x 0
                set sum_y 0
                foreach member $members {
                    incr sum_x [lindex $member 1]
                    incr sum_y [lindex $member 2]
                }
                set x [expr {$sum_x / [llength $members]}]
                set y [expr {$sum_y / [llength $members]}]
                set name scan_en_${level}_$index
                set master [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]
                set buffer [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set net [odb::dbNet_create $block $name]
                [$buffer findITerm Y] connect $net
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                set input [$buffer findITerm A]
                $input connect $port_net
                lappend next [list $input $x $y]
                incr index
                incr buffers
            }
        }
        set loads $next
        incr level
    }

    # a root at the pin, so that the board's driver sees no long wire
    set pin [[$block findBTerm scan_en] getBBox]
    set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_R] scan_en_root_buffer]
    $root setLocation [$pin xMin] [$pin yMax]
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_root]
    foreach member $loads {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm Y] connect $net
    [$root findITerm A] connect $port_net
    puts "scan: scan_en tree of [expr {$level + 1}] levels, [expr {$buffers + 1}] buffers"
}
