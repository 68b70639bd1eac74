#!/usr/bin/env tclsh
# usage: netlist_report.tcl DONT_USE_LIST NETLIST
# cells by unit, and instances of don't-use cells, which must be none

lassign $argv list_path netlist_path

set banned {}
set list [open $list_path]
foreach line [split [string trim [read $list]] \n] {
    dict set banned [lindex $line 0] [string trim [lindex [split $line #] 1]]
}
close $list

set units {u_sorter u_offset u_byte u_compactor u_reorder u_csr u_control}
set counts [dict create]
foreach unit [concat $units top] {
    dict set counts $unit 0
}
set found {}

set netlist [open $netlist_path]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\($} $line -> cell name]} {
        continue
    }
    if {$cell in {module input output inout wire assign}} {
        continue
    }
    set unit top
    regexp {^(u_[a-z]+)[/.]} $name -> unit
    if {$unit ni $units} {
        set unit top
    }
    dict incr counts $unit
    if {[dict exists $banned $cell]} {
        lappend found "$name ($cell: [dict get $banned $cell])"
    }
}
close $netlist

puts "cells by unit"
set total 0
dict for {unit count} $counts {
    puts [format "  %-12s %7d" $unit $count]
    incr total $count
}
puts [format "  %-12s %7d" total $total]
puts "banned cells: [llength $found]"
foreach entry [lrange $found 0 19] {
    puts "  $entry"
}
exit [expr {[llength $found] > 0}]
