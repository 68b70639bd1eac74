include = "signoff/gather_engine.limits.toml"
design = "designs/gather_engine_rev2.json"
patience = 3

related_clocks = [["clk", "ctrl_clk"]]

# revision 2 of the 1.067 GHz grade, laid out on the kit update from its own synthesis, with the
# ECO stage's last repairs on its routed database
[files]
synth = "build/rev2/synth/gather_engine.v"
def = "build/rev2/eco/gather_engine.def"
gds = "build/rev2/eco/gather_engine.gds"

# Every corner extracts with the kit update's rules, in which wire capacitance is 12% higher on M1
# to M4 and 6% higher on M5 to M7, so timing, clocks, electrical and power all see the new RC.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_update.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_update.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_update.rules"

[frozen]
start = "build/final/gather_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 2 is laid out anew in the base's die: ports, pins and outline stay where the base has them, so that the chip's floorplan takes it unchanged"

# one constraint text for both grades; the grade selects its numbers, and its clock tree's
# fabric lag comes from its own build
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1067", LAYOUT_DIR = "build/rev2/layout" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1067", LAYOUT_DIR = "build/rev2/layout" }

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

[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every control access is answered OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["rid_tkeep[1]", "rid_tkeep[2]", "rid_tkeep[3]", "rid_tkeep[5]", "rid_tkeep[6]", "rid_tkeep[7]", "rid_tkeep[9]", "rid_tkeep[10]", "rid_tkeep[11]", "rid_tkeep[13]", "rid_tkeep[14]", "rid_tkeep[15]", "rid_tkeep[17]", "rid_tkeep[18]", "rid_tkeep[19]", "rid_tkeep[21]", "rid_tkeep[22]", "rid_tkeep[23]", "rid_tkeep[25]", "rid_tkeep[26]", "rid_tkeep[27]", "rid_tkeep[29]", "rid_tkeep[30]", "rid_tkeep[31]"]
reason = "row IDs occupy whole 32-bit lanes, so only the first byte enable of each lane is read"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32-bit words, so the two lowest address bits are ignored"

[[allow]]
what = "unread_input"
names = ["rd_rresp[0]", "rd_rid[6]"]
reason = "a response of 2 or 3 is an error, so its low bit tells nothing; at 48 tags no tag reaches bit 6 of the ID"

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

# bump feed points on the M9 straps, as printed by make feed-points for this die:
# VDD and VSS bumps each on a 50 um pitch, VSS offset by half a pitch, 16 um pads
[power]
sources.VDD = [["M9", 17.560, 17.000], ["M9", 17.560, 25.000], ["M9", 17.560, 33.000], ["M9", 28.360, 17.000], ["M9", 28.360, 25.000], ["M9", 28.360, 33.000], ["M9", 17.560, 67.000], ["M9", 17.560, 75.000], ["M9", 17.560, 83.000], ["M9", 28.360, 67.000], ["M9", 28.360, 75.000], ["M9", 28.360, 83.000], ["M9", 17.560, 117.000], ["M9", 17.560, 125.000], ["M9", 17.560, 133.000], ["M9", 28.360, 117.000], ["M9", 28.360, 125.000], ["M9", 28.360, 133.000], ["M9", 17.560, 167.000], ["M9", 17.560, 175.000], ["M9", 17.560, 183.000], ["M9", 28.360, 167.000], ["M9", 28.360, 175.000], ["M9", 28.360, 183.000], ["M9", 71.560, 17.000], ["M9", 71.560, 25.000], ["M9", 71.560, 33.000], ["M9", 82.360, 17.000], ["M9", 82.360, 25.000], ["M9", 82.360, 33.000], ["M9", 71.560, 67.000], ["M9", 71.560, 75.000], ["M9", 71.560, 83.000], ["M9", 82.360, 67.000], ["M9", 82.360, 75.000], ["M9", 82.360, 83.000], ["M9", 71.560, 117.000], ["M9", 71.560, 125.000], ["M9", 71.560, 133.000], ["M9", 82.360, 117.000], ["M9", 82.360, 125.000], ["M9", 82.360, 133.000], ["M9", 71.560, 167.000], ["M9", 71.560, 175.000], ["M9", 71.560, 183.000], ["M9", 82.360, 167.000], ["M9", 82.360, 175.000], ["M9", 82.360, 183.000], ["M9", 125.560, 17.000], ["M9", 125.560, 25.000], ["M9", 125.560, 33.000], ["M9", 125.560, 67.000], ["M9", 125.560, 75.000], ["M9", 125.560, 83.000], ["M9", 125.560, 117.000], ["M9", 125.560, 125.000], ["M9", 125.560, 133.000], ["M9", 125.560, 167.000], ["M9", 125.560, 175.000], ["M9", 125.560, 183.000], ["M9", 168.760, 17.000], ["M9", 168.760, 25.000], ["M9", 168.760, 33.000], ["M9", 179.560, 17.000], ["M9", 179.560, 25.000], ["M9", 179.560, 33.000], ["M9", 168.760, 67.000], ["M9", 168.760, 75.000], ["M9", 168.760, 83.000], ["M9", 179.560, 67.000], ["M9", 179.560, 75.000], ["M9", 179.560, 83.000], ["M9", 168.760, 117.000], ["M9", 168.760, 125.000], ["M9", 168.760, 133.000], ["M9", 179.560, 117.000], ["M9", 179.560, 125.000], ["M9", 179.560, 133.000], ["M9", 168.760, 167.000], ["M9", 168.760, 175.000], ["M9", 168.760, 183.000], ["M9", 179.560, 167.000], ["M9", 179.560, 175.000], ["M9", 179.560, 183.000], ["M9", 222.760, 17.000], ["M9", 222.760, 25.000], ["M9", 222.760, 33.000], ["M9", 233.560, 17.000], ["M9", 233.560, 25.000], ["M9", 233.560, 33.000], ["M9", 222.760, 67.000], ["M9", 222.760, 75.000], ["M9", 222.760, 83.000], ["M9", 233.560, 67.000], ["M9", 233.560, 75.000], ["M9", 233.560, 83.000], ["M9", 222.760, 117.000], ["M9", 222.760, 125.000], ["M9", 222.760, 133.000], ["M9", 233.560, 117.000], ["M9", 233.560, 125.000], ["M9", 233.560, 133.000], ["M9", 222.760, 167.000], ["M9", 222.760, 175.000], ["M9", 222.760, 183.000], ["M9", 233.560, 167.000], ["M9", 233.560, 175.000], ["M9", 233.560, 183.000], ["M9", 276.760, 17.000], ["M9", 276.760, 25.000], ["M9", 276.760, 33.000], ["M9", 276.760, 67.000], ["M9", 276.760, 75.000], ["M9", 276.760, 83.000], ["M9", 276.760, 117.000], ["M9", 276.760, 125.000], ["M9", 276.760, 133.000], ["M9", 276.760, 167.000], ["M9", 276.760, 175.000], ["M9", 276.760, 183.000]]
sources.VSS = [["M9", 4.160, 8.000], ["M9", 4.160, 42.000], ["M9", 4.160, 50.000], ["M9", 4.160, 58.000], ["M9", 4.160, 92.000], ["M9", 4.160, 100.000], ["M9", 4.160, 108.000], ["M9", 4.160, 142.000], ["M9", 4.160, 150.000], ["M9", 4.160, 158.000], ["M9", 4.160, 192.000], ["M9", 4.160, 200.000], ["M9", 47.360, 8.000], ["M9", 58.160, 8.000], ["M9", 47.360, 42.000], ["M9", 47.360, 50.000], ["M9", 47.360, 58.000], ["M9", 58.160, 42.000], ["M9", 58.160, 50.000], ["M9", 58.160, 58.000], ["M9", 47.360, 92.000], ["M9", 47.360, 100.000], ["M9", 47.360, 108.000], ["M9", 58.160, 92.000], ["M9", 58.160, 100.000], ["M9", 58.160, 108.000], ["M9", 47.360, 142.000], ["M9", 47.360, 150.000], ["M9", 47.360, 158.000], ["M9", 58.160, 142.000], ["M9", 58.160, 150.000], ["M9", 58.160, 158.000], ["M9", 47.360, 192.000], ["M9", 47.360, 200.000], ["M9", 58.160, 192.000], ["M9", 58.160, 200.000], ["M9", 101.360, 8.000], ["M9", 101.360, 42.000], ["M9", 101.360, 50.000], ["M9", 101.360, 58.000], ["M9", 101.360, 92.000], ["M9", 101.360, 100.000], ["M9", 101.360, 108.000], ["M9", 101.360, 142.000], ["M9", 101.360, 150.000], ["M9", 101.360, 158.000], ["M9", 101.360, 192.000], ["M9", 101.360, 200.000], ["M9", 144.560, 8.000], ["M9", 155.360, 8.000], ["M9", 144.560, 42.000], ["M9", 144.560, 50.000], ["M9", 144.560, 58.000], ["M9", 155.360, 42.000], ["M9", 155.360, 50.000], ["M9", 155.360, 58.000], ["M9", 144.560, 92.000], ["M9", 144.560, 100.000], ["M9", 144.560, 108.000], ["M9", 155.360, 92.000], ["M9", 155.360, 100.000], ["M9", 155.360, 108.000], ["M9", 144.560, 142.000], ["M9", 144.560, 150.000], ["M9", 144.560, 158.000], ["M9", 155.360, 142.000], ["M9", 155.360, 150.000], ["M9", 155.360, 158.000], ["M9", 144.560, 192.000], ["M9", 144.560, 200.000], ["M9", 155.360, 192.000], ["M9", 155.360, 200.000], ["M9", 198.560, 8.000], ["M9", 198.560, 42.000], ["M9", 198.560, 50.000], ["M9", 198.560, 58.000], ["M9", 198.560, 92.000], ["M9", 198.560, 100.000], ["M9", 198.560, 108.000], ["M9", 198.560, 142.000], ["M9", 198.560, 150.000], ["M9", 198.560, 158.000], ["M9", 198.560, 192.000], ["M9", 198.560, 200.000], ["M9", 241.760, 8.000], ["M9", 252.560, 8.000], ["M9", 241.760, 42.000], ["M9", 241.760, 50.000], ["M9", 241.760, 58.000], ["M9", 252.560, 42.000], ["M9", 252.560, 50.000], ["M9", 252.560, 58.000], ["M9", 241.760, 92.000], ["M9", 241.760, 100.000], ["M9", 241.760, 108.000], ["M9", 252.560, 92.000], ["M9", 252.560, 100.000], ["M9", 252.560, 108.000], ["M9", 241.760, 142.000], ["M9", 241.760, 150.000], ["M9", 241.760, 158.000], ["M9", 252.560, 142.000], ["M9", 252.560, 150.000], ["M9", 252.560, 158.000], ["M9", 241.760, 192.000], ["M9", 241.760, 200.000], ["M9", 252.560, 192.000], ["M9", 252.560, 200.000]]

# revision 2's hand-off views, committed for the chip's integration
[[rebuilt]]
committed = "views/rev2/gather_engine.lef"
built = "build/rev2/handoff/views/gather_engine.lef"

[[rebuilt]]
committed = "views/rev2/gather_engine_*.lib"
built = "build/rev2/handoff/views/gather_engine_*.lib"
