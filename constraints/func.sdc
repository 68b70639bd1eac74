# times in ps, capacitance in fF

# clocks from one PLL, ctrl_clk rising on every other clk edge
create_clock -name clk -period 937 [get_ports clk]
create_clock -name ctrl_clk -period 1874 [get_ports ctrl_clk]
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

# scan_en is held low in the functional mode of sign-off only. The flow leaves it free so that
# the shift paths get their hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set_input_delay {*}$core -max 420 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 420 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# row IDs from the adjacent filter, west edge
set row_inputs [get_ports {rid_tvalid rid_tdata[*] rid_tkeep[*] rid_tlast}]
set_input_delay {*}$core -max 330 $row_inputs
set_input_delay {*}$core -min 0 $row_inputs
set_output_delay {*}$core -max 330 [get_ports rid_tready]
set_output_delay {*}$core -min 0 [get_ports rid_tready]

# views and data, east edge
set stream_outputs [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tdest}]
set_input_delay {*}$core -max 375 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set_output_delay {*}$core -max 375 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4-Lite on ctrl_clk, west edge
set csr_inputs [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*] csr_rresp[*] csr_irq}]
set_input_delay {*}$control -max 940 $csr_inputs
set_input_delay {*}$control -min 0 $csr_inputs
set_output_delay {*}$control -max 940 $csr_outputs
set_output_delay {*}$control -min 0 $csr_outputs

# scan ports, at 40% of the period as in shift mode
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 375 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The resets are asserted asynchronously and released through the two-stage synchronizers, so
# their ports keep a bound of one core period to the synchronizer pins and no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
