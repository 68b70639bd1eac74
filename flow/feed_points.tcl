source $::env(FLOW_DIR)/setup.tcl

read_db $::env(FINAL_DIR)/gather_engine.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]

# The chip's bumps land on the block on a 50 um pitch for each rail, VSS offset from VDD by half
# a pitch in both directions, each bump a 16 um pad. A pad feeds every M9 strap of its net that
# it covers, at points across its width (its centre line and both edges) where the strap runs.
# One point a bump reads about twice the drop.
set pitch 50.0
set half_pad 8.0
foreach net {VDD VSS} first {25.0 0.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] \
                    [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
            }
        }
    }
    set straps [lsort -unique $straps]
    set points {}
    set bumps 0
    for {set x $first} {$x - $half_pad < $width} {set x [expr {$x + $pitch}]} {
        for {set y $first} {$y - $half_pad < $height} {set y [expr {$y + $pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap left right bottom top
                if {$right < $x - $half_pad || $left > $x + $half_pad} {
                    continue
                }
                foreach step {-1 0 1} {
                    set point_y [expr {$y + $step * $half_pad}]
                    if {$point_y >= $bottom && $point_y <= $top} {
                        lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
                        set fed 1
                    }
                }
            }
            incr bumps $fed
        }
    }
    puts "feed: $net $bumps bumps, [llength $points] points on [llength $straps] straps"
    puts "sources.$net = \[[join $points {, }]\]"
}
