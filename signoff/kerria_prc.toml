include = "signoff/kerria_prc.limits.toml"
design = "design.json"
patience = 4

# clk and axi_clk come from one source, and axi_clk rises on every second clk edge.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/kerria_prc/results/asap7/kerria_prc/base/1_2_yosys.v"
odb = "build/kerria_prc/results/asap7/kerria_prc/base/6_final.odb"
gds = "build/kerria_prc/results/asap7/kerria_prc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kerria_prc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kerria_prc_shift.sdc"]

# SRAMS
# The kit ships no model for two of the macros, and its model of the third ORs each write
# into the old word, so all three use the project's own plain-write models.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan flops after the floorplan and stitches the 32 chains after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored, and every access is granted whatever its protection type"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by two-stage synchronizers on its own clock, alone and combined"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the resets stay inactive while the chains shift"
