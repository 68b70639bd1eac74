rtl/gather_pkg.sv
rtl/batch_sorter.sv
rtl/block_merger.sv
rtl/byte_fetcher.sv
rtl/byte_rotator.sv
rtl/clock_gate.sv
rtl/compactor.sv
rtl/csr_block.sv
rtl/engine_control.sv
rtl/offset_fetcher.sv
rtl/reorder_buffer.sv
rtl/reset_sync.sv
rtl/sorting_network.sv
rtl/sram_256x128.sv
rtl/sram_64x256.sv
rtl/gather_engine.sv
sim/ICGx1_ASAP7_75t_R.v
sim/fakeram_256x128.v
sim/fakeram7_64x256.v
model/gather_model.sv
tb/batch_check.sv
tb/gather_engine_tb.sv
