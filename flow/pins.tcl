# pins by edge, buses in bit order, on every second track
proc spread_pins {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            north {set layer M5; set location [list $position [expr {[$die yMax] / 1000.0}]]}
            south {set layer M5; set location [list $position [expr {[$die yMin] / 1000.0}]]}
            west  {set layer M4; set location [list [expr {[$die xMin] / 1000.0}] $position]}
            east  {set layer M4; set location [list [expr {[$die xMax] / 1000.0}] $position]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# line buffer span, which the R data follows bit by bit
set line_left $die_width
set line_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set line_left [expr {min($line_left, [[$inst getBBox] xMin] / 1000.0)}]
        set line_right [expr {max($line_right, [[$inst getBBox] xMax] / 1000.0)}]
    }
}
if {$line_left >= $line_right} {
    set line_left [expr {0.18 * $die_width}]
    set line_right [expr {0.82 * $die_width}]
}
set middle [expr {($line_left + $line_right) / 2}]

# north: read address channel west of the line buffer, R data over it with clk and rst_n at the
# centre, R control east of it
set address_pins [concat rd_arvalid [bus rd_araddr 40] [bus rd_arid 7] [bus rd_arlen 8] [bus rd_arsize 3] [bus rd_arburst 2] rd_arready]
set control_pins [concat rd_rvalid rd_rready [bus rd_rid 7] [bus rd_rresp 2] rd_rlast]
spread_pins $address_pins north [expr {$line_left - 30.0}] $line_left
set rdata [bus rd_rdata 512]
spread_pins [lrange $rdata 0 255] north $line_left [expr {$middle - 1.0}]
spread_pins {clk rst_n} north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread_pins [lrange $rdata 256 511] north [expr {$middle + 1.0}] $line_right
spread_pins $control_pins north $line_right [expr {$line_right + 12.0}]

# west: row IDs beside the sort buffers, the control port above with its clock and reset
set row_pins [concat rid_tvalid rid_tready [bus rid_tdata 256] [bus rid_tkeep 32] rid_tlast]
set csr_pins [concat ctrl_clk ctrl_rst_n csr_awvalid csr_awready [bus csr_awaddr 12] csr_wvalid csr_wready \
    [bus csr_wdata 32] [bus csr_wstrb 4] csr_bvalid csr_bready [bus csr_bresp 2] csr_arvalid csr_arready \
    [bus csr_araddr 12] csr_rvalid csr_rready [bus csr_rdata 32] [bus csr_rresp 2] csr_irq]
spread_pins $row_pins west 4.0 [expr {0.55 * $die_height}]
spread_pins $csr_pins west [expr {0.6 * $die_height}] [expr {$die_height - 4.0}]

# east: views and data
set out_pins [concat out_tvalid out_tready [bus out_tdata 512] [bus out_tkeep 64] out_tlast out_tdest]
spread_pins $out_pins east 4.0 [expr {$die_height - 4.0}]

# south: scan, in the free stretch west of the sort buffers
set south_free $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set south_free [expr {min($south_free, [[$inst getBBox] xMin] / 1000.0)}]
    }
}
set scan_pins [concat scan_en [bus scan_in 24] [bus scan_out 24]]
spread_pins $scan_pins south 2.0 [expr {$south_free - 2.0}]
