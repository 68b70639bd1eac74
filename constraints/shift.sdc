# times in ps, capacitance in fF

# both clocks from the tester at 100 MHz, edges aligned
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# tester side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# Every port at 40% of the shift period, on the clock of its interface. scan_en is one of the core's
# inputs and no constant, so that its tree to the flops' SE pins and the clock gates' test
# enables is timed for setup and hold, and the clock passes every gate to its registers.
set control_inputs [get_ports -filter "direction == input" csr_*]
set control_outputs [get_ports -filter "direction == output" csr_*]
set core_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {clk ctrl_clk rst_n ctrl_rst_n} && $port ni $control_inputs} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [get_ports -filter "direction == output" *] {
    if {$port ni $control_outputs} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$control -max 4000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 4000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# The resets are asserted asynchronously and released through the two-stage synchronizers, so
# their ports keep a bound of one functional core period to the synchronizer pins and no hold check.
source constraints/grades.tcl
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
