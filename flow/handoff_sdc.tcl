foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The port delays count from the clock arrival at the layout's registers, so the parasitics are
# read before the constraints, as in sign-off. The written file holds every figure as a number.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 3 $::env(HANDOFF_WRITTEN_SDC)
