read_db $::env(REV1_DIR)/base.odb
write_verilog $::env(REV1_DIR)/start.v
