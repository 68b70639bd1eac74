source [file join [file dirname [info script]] common.tcl]

set check_name write_netlist

# the layout's netlist for simulation, without taps, fill and decaps, which have no model
run_check {
    set def [input_file LAYOUT_DEF]
    set output [setting NETLIST_OUT]
    set block [read_design $def]
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
                lappend physical $name
            }
        }
    }
    file mkdir [file dirname $output]
    write_verilog -remove_cells $physical $output
    figure netlist_instances [llength [$block getInsts]]
}
