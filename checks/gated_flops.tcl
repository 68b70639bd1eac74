source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set check_name gated_flops
set gated_least 95.0

# the register behind an enable, through repeaters
proc enable_source {block gate} {
    set net [[$gate findITerm ENA] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list [expr {[$inst findITerm CLK] ne "NULL" ? "register" : "logic"}] [$inst getName]]
        }
        set net [[input_iterm $inst] getNet]
    }
    return [list none ""]
}

run_check {
    set design [input_file DESIGN]
    set cells [liberty_cells [kit_liberty SS]]
    set block [read_design $design]
    set network [clock_network $block {clk ctrl_clk}]

    set flops 0
    set spares 0
    set gated 0
    set below [dict create]
    set unclocked 0
    set ungated_by_rule 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![dict exists $cells $cell] || [dict get $cells $cell kind] ne "ff"} {
            continue
        }
        if {[is_spare $inst]} {
            incr spares
            continue
        }
        incr flops
        set name [$inst getName]
        if {![dict exists $network $name]} {
            if {$unclocked < 20} {
                problem "$name has no clock from clk or ctrl_clk"
            }
            incr unclocked
            continue
        }
        set gates [dict get $network $name gates]
        if {[llength $gates]} {
            dict incr below [lindex $gates 0]
        }

        # the control domain and the reset synchronizers are counted as free-running
        set master [$inst getMaster]
        if {[dict get $network $name root] eq "ctrl_clk" || [$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
            incr ungated_by_rule
        } elseif {[llength $gates]} {
            incr gated
        }
    }
    if {$flops == 0} {
        error "no flip-flop in $design"
    }

    set list {}
    dict for {name facts} $network {
        if {[dict get $facts role] eq "gate"} {
            set count [expr {[dict exists $below $name] ? [dict get $below $name] : 0}]
            lappend list [list $name $count [dict get $facts gates] [dict get $facts root]]
        }
    }
    foreach entry [lsort -integer -decreasing -index 1 $list] {
        lassign $entry name count above root
        lassign [enable_source $block [dict get $network $name inst]] kind source
        puts [format "gate %-60s %-8s %5d flops  enable from %s %s%s" $name $root $count $kind $source \
            [expr {[llength $above] ? "  below [lindex $above 0]" : ""}]]
    }

    set share [expr {100.0 * $gated / $flops}]
    figure clock_gates [llength $list]
    figure flops $flops
    figure spare_flops $spares
    figure gated_flops $gated
    figure control_and_synchronizer_flops $ungated_by_rule
    figure gated_flops_pct [format %.2f $share]
    if {$unclocked >= 20} {
        problem "$unclocked flip-flops in all have no clock"
    }
    if {$share < $gated_least} {
        problem [format "%.2f%% of flip-flops behind a clock gate, under %.0f%%" $share $gated_least]
    }
}
