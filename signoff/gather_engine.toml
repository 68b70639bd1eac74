include = "signoff/gather_engine.limits.toml"
design = "design.json"
patience = 3

related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/synth/gather_engine.v"
def = "build/final/gather_engine.def"
gds = "build/final/gather_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[allow]]
what = "constant_output"
names = ["rd_arlen", "rd_arsize", "rd_arburst"]
reason = "every read is one 64-byte INCR beat, so the burst fields are fixed"

[[allow]]
what = "unread_input"
names = ["rd_rlast"]
reason = "every burst has one beat, so the last flag carries no information"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The specification's limits give the scan, clock and reset ports no budget in
# the functional mode. Scan ports keep the shift mode's 40% there too, and the
# clock and reset ports get the same board driver as every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
optional = true
