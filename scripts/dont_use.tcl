#!/usr/bin/env tclsh
# usage: dont_use.tcl OUTPUT LIBERTY...

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

# {cell input_count} for every cell of one file
proc cell_inputs {text} {
    set cells {}
    set cell ""
    set inputs 0
    set pin_open 0
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            if {$cell ne ""} {
                dict set cells $cell $inputs
            }
            set cell $name
            set inputs 0
        } elseif {[regexp {^\s*pin\s*\(} $line]} {
            set pin_open 1
        } elseif {$pin_open && [regexp {^\s*direction\s*:\s*"?(\w+)} $line -> direction]} {
            if {$direction eq "input"} {
                incr inputs
            }
            set pin_open 0
        }
    }
    if {$cell ne ""} {
        dict set cells $cell $inputs
    }
    return $cells
}

lassign $argv output
set banned {}

foreach path [lrange $argv 1 end] {
    dict for {cell inputs} [cell_inputs [read_liberty_text $path]] {
        set reasons {}

        # late kit update: AOI and OAI of five inputs and more
        if {[regexp {^(AOI|OAI|[AO][0-9][AO0-9]*I)x?p?[0-9]} $cell] && $inputs >= 5} {
            lappend reasons "inverting and-or of $inputs inputs"
        }

        # sequential cells and clock drivers stay off SLVT
        if {[string match *_SL $cell] && [regexp {^(DFF|DHL|DLL|ICG|SDF|CKINVDC)} $cell]} {
            lappend reasons "SLVT sequential or clock cell"
        }

        # no scan twin, so the scan swap could not take it
        if {[string match DFFHQx4_* $cell]} {
            lappend reasons "no scan twin"
        }

        # barred by the platform for pin access
        if {[string match *xp*_ASAP7* $cell] || [string match *x1p*_ASAP7* $cell]} {
            lappend reasons "platform pin access"
        }

        # scan flops come from the scan swap, and the only inferred gate is ICGx1_ASAP7_75t_R
        if {[string match SDF* $cell]} {
            lappend reasons "scan flop"
        }
        if {[string match ICG* $cell] && $cell ne "ICGx1_ASAP7_75t_R"} {
            lappend reasons "clock gate other than ICGx1_ASAP7_75t_R"
        }

        if {[llength $reasons]} {
            dict set banned $cell [join $reasons ", "]
        }
    }
}

set channel [open $output w]
foreach cell [lsort [dict keys $banned]] {
    puts $channel [format "%-28s # %s" $cell [dict get $banned $cell]]
}
close $channel
puts "dont_use: [dict size $banned] cells in $output"
