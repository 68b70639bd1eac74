set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)

# abstract: every layer blocked over the die, supplies as the M9 straps of the grid
write_abstract_lef -bloat_occupied_layers $out/gather_engine.lef

# netlists: logic only, and every cell with its supplies
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/gather_engine.v
write_verilog -include_pwr_gnd $out/gather_engine_pg.v
