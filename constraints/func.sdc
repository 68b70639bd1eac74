# times in ps, capacitance in fF

# the grade's numbers: period, ctrl_clk period and port budgets
source constraints/grades.tcl

# clocks from one PLL, ctrl_clk rising on every other clk edge
create_clock -name clk -period $period [get_ports clk]
create_clock -name ctrl_clk -period [dict get $numbers ctrl_clk] [get_ports ctrl_clk]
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


# board side of every port, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# fabric read port, north edge
# rd_rlast is left unread: every read is a single beat (ARLEN 0), so RLAST is 1 on every R beat.
set fabric_inputs [get_ports {rd_arready rd_rvalid rd_rdata[*] rd_rid[*] rd_rresp[*] rd_rlast}]
set fabric_outputs [get_ports {rd_arvalid rd_araddr[*] rd_arid[*] rd_arlen[*] rd_arsize[*] rd_arburst[*] rd_rready}]
# The fabric launches R data and holds AR at its own insertion delay of 350 ps. Behind a
# shorter tree its data come later than the budget counts, and its registers hold later, by
# 350 ps less the insertion at the rd_ port registers. The clock tree stage writes that lag;
# until then the planned 30 ps stands.
set fabric_lag 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set fabric_lag 30.0
    set lag_file [expr {$grade eq "1067" ? "build/layout" : "build/$grade/layout"}]/fabric_lag.tcl
    if {[info exists ::env(LAYOUT_DIR)]} {
        set lag_file $::env(LAYOUT_DIR)/fabric_lag.tcl
    }
    if {[file exists $lag_file]} {
        source $lag_file
    }
}
set_input_delay {*}$core -max [expr {[dict get $numbers rd] + $fabric_lag}] $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max [dict get $numbers rd] $fabric_outputs
set_output_delay {*}$core -min [expr {-$fabric_lag}] $fabric_outputs

# row IDs from the adjacent filter, west edge
set row_inputs [get_ports {rid_tvalid rid_tdata[*] rid_tkeep[*] rid_tlast}]
set_input_delay {*}$core -max [dict get $numbers rid] $row_inputs
set_input_delay {*}$core -min 0 $row_inputs
set_output_delay {*}$core -max [dict get $numbers rid] [get_ports rid_tready]
set_output_delay {*}$core -min 0 [get_ports rid_tready]

# views and data, east edge
set stream_outputs [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tdest}]
set_input_delay {*}$core -max [dict get $numbers out] [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max [dict get $numbers out] $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4-Lite on ctrl_clk, west edge
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$control -max [dict get $numbers csr] $csr_inputs
set_input_delay {*}$control -min 0 $csr_inputs
set_output_delay {*}$control -max [dict get $numbers csr] $csr_outputs
set_output_delay {*}$control -min 0 $csr_outputs

# scan ports, at 40% of the period as in shift mode, rounded up to the ps
set scan_budget [expr {int(ceil(0.4 * $period))}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan_en is held low in the functional mode of sign-off only. The flow leaves it free so that
# the shift paths get their hold repair along with the functional ones. Its setup at this
# period is no real path, because scan_en changes only at the tester's 10 ns, and timing it
# here had the clock gates' SE pins, clocked some 300 ps before the flops, lead every repair.
# Its setup is timed in shift mode at the end of the flow.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# The resets are asserted asynchronously and released through the two-stage synchronizers, so
# their ports keep a bound of one core period to the synchronizer pins and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
