# Flow settings of the 1.067 GHz grade (clk 0.937 ns), as its signed-off layout was built.
# Each grade's file sets the same variables; the constraints take the grade's numbers themselves.

# layer RC of the flow's estimates, and the extraction rules of its final report
set grade_layer_rc $::platform/setRC.tcl
set grade_rcx_rules $::platform/rcx_patterns.rules

# die: from the synthesized area (see floorplan.tcl)
set grade_core {}

# grid: M5 straps between the cell rails and the M8 and M9 grid, M8 straps, M5 straps over the
# SRAMs
set grade_m5_pitch 10.8
set grade_m5_width 0.12
set grade_m8_width 1.6
set grade_m8_pitch 10.8
set grade_sram_m5_pitch 5.4

# clock tree: buffers in LVT up to BUFx16f, fine gates as ICGx3 in RVT, and gates left to the
# repairs' sizing
set grade_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set grade_fine_gate ICGx3_ASAP7_75t_R
set grade_keep_clock_gates 0

# hold margin of the ECO stage's delay buffers, on its own extraction
set grade_eco_hold_margin 5

# Revision 2 is laid out on the late kit update from the start, as the 1.2 GHz grade is, and in
# the base's die, so that every pin stays where the base has it. Its first layout with the base's
# grid drew 16.8 mV on VSS in the flow's analysis (2.67% against 2.5%), so it takes the 1.2 GHz
# grade's grid inside the block, which took that grade from 2.64% to 1.21% with the same M9
# straps, supply pins and feed points. It takes that grade's clock settings too (grade_9600.tcl).
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "2"} {
    set grade_layer_rc $::env(KIT_DIR)/layer_rc_update.tcl
    set grade_rcx_rules $::env(KIT_DIR)/rcx_update.rules
    set grade_core {sites 5311 rows 759}
    set grade_m5_pitch 5.4
    set grade_m8_width 2.0
    set grade_m8_pitch 6.0
    set grade_sram_m5_pitch 2.7
    set grade_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set grade_fine_gate ICGx3_ASAP7_75t_L
    set grade_keep_clock_gates 1
    # sign-off read up to 8.9 ps less hold than the ECO stage on ends whose launch and capture
    # hang on different branches of this tree (u_offset.line_register[28]/SI: +7.0 ps in the
    # stage, -1.9 ps in sign-off)
    set grade_eco_hold_margin 12
}
