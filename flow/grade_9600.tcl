# Flow settings of the 1.2 GHz grade (clk 0.833 ns), for LPDDR5X-9600.
# Each grade's file sets the same variables; the constraints take the grade's numbers themselves.

# The grade is built on the late kit update: the flow's estimates use the layer RC raised as
# the update's extraction rules raise wire capacitance (12% on M1 to M4, 6% on M5 to M7), and the
# final report extracts with those rules, so that placement, clock tree and routing see the wire
# capacitance that sign-off times. Both files are derived by make kit-update.
set grade_layer_rc $::env(KIT_DIR)/layer_rc_update.tcl
set grade_rcx_rules $::env(KIT_DIR)/rcx_update.rules

# die: the 1.067 GHz grade's, 291.114 x 209.25 um (a 2.16 um margin round a core of 5311 sites
# by 759 rows), so that the grade drops into the same place on the chip with every pin where
# that grade has it
set grade_core {sites 5311 rows 759}

# Grid. Switching power rises with the clock by 0.937 / 0.833 = 1.125, which takes the worst rail
# from 2.35% to 2.64% against 2.5%. The cell rails gain M5 straps at half the pitch, which took
# the north edge's port cells and flops from 12.4 to 7.7 mV. The worst drop is at the SRAMs'
# supply pins, the east view bank's above all (16.6 mV on VSS, 28 um from a VSS feed point), so
# the SRAMs' own M5 straps also run at half the pitch, and M8 straps, which carry the current
# across to the M9 feed points, are 2.0 um wide (the rules' most) at a 6.0 um pitch. The M9
# straps, and with them the supply pins and the feed points, stay as they are.
set grade_m5_pitch 5.4
set grade_m5_width 0.12
set grade_m8_width 2.0
set grade_m8_pitch 6.0
set grade_sram_m5_pitch 2.7

# Clock tree, within 350 ps of insertion at SS. The latest branch is the sort gate's, whose trunk
# runs 234 um from the clock pin: BUFx24 among the tree's buffers drives the long trunks and the
# upper levels, and the 3,000 fine gates are ICGx3 in LVT, so the tree is 7 to 9 stages deep.
# Setup repair would size fine gates down to delay the registers behind them, which adds to the
# greatest insertion, so every gate keeps the size that the tree builder gave it.
set grade_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set grade_fine_gate ICGx3_ASAP7_75t_L
set grade_keep_clock_gates 1

# hold margin of the ECO stage's delay buffers, on its own extraction
set grade_eco_hold_margin 5
