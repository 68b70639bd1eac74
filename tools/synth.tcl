# gatesyn tools/synth.tcl, with the inputs named in the environment by tools.mk

set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, standard cells first so that their ps and fF set the units
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

set banned {}
foreach line [split [string trim [read [open $::env(DONT_USE_LIST)]]] \n] {
    lappend banned [lindex $line 0]
}
set_dont_use $banned

# Adders had come out as FAx1 ripple chains in the compactor and a count in the byte fetcher as a
# 24-level OR chain: the full adder stays out, and hand-written arithmetic is built anew.
set_dont_use {FAx1_ASAP7_75t_L FAx1_ASAP7_75t_R FAx1_ASAP7_75t_SL}

# registers stay as written, so that the rtl check and the equivalence check pair them by name
set_design_rules -same_polarity
set_design_rules -rebuild {adders chains counts}
set_register_policy keep
set_keep_registers

# fine gates from register enables, below the instantiated coarse gates
set_clock_gating -cells ICGx1_ASAP7_75t_R

# units stay apart long enough to be counted, and their cells carry the unit's path
set_keep_hierarchy {batch_sorter offset_fetcher byte_fetcher compactor reorder_buffer csr_block engine_control}

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Placement read 120 to 190 ps worse than the wire estimate of synthesis, so synthesis works to
# 40 ps more setup uncertainty than the constraints.
set_clock_uncertainty -setup 68 [all_clocks]

synthesize -stages $out/stages
write_hints $out/hints

write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_results
report_cell_usage -flat
