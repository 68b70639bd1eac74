source $::env(FLOW_DIR)/setup.tcl

read_db $::env(PLANT_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

# flop: the first register in LVT or RVT takes its SLVT twin, which the kit update bans
# and_or: a five-input AOI, which has no allowed flavour at all, joins the design unconnected
switch $::env(PLANT) {
    flop {
        foreach inst [$block getInsts] {
            set cell [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF)} $cell] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> stem]} {
                $inst swapMaster [$db findMaster ${stem}SL]
                puts "planted: [$inst getName] ${stem}SL"
                break
            }
        }
    }
    and_or {
        set inst [odb::dbInst_create $block [$db findMaster AOI221x1_ASAP7_75t_R] planted_and_or]
        $inst setLocation 10000 10000
        $inst setPlacementStatus PLACED
        puts "planted: planted_and_or AOI221x1_ASAP7_75t_R"
    }
}

write_db $::env(PLANT_TO)
