# Viola-HPR, one flat level: what every configuration of the block shares.
# Variants: func (default) and shift, for power and drop.
include = ["signoff/viola_hpr.limits.toml", "signoff/power_$variant.limits.toml", "signoff/viola_hpr.sources.toml"]
# Over 100,000 cells in one level
patience = 2

[vars]
variant = "func"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAMs: the kit's views, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# Port drivers and loads
[[timing.port]]
name = ["req*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rsp*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["ahb_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["scan_*", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
driver = "BUFx4_ASAP7_75t_R"

# Ports outside their own mode
# Sign-off wants a budget on every port in every mode. While the chains shift
# the functional ports get the scan ports' 4 ns on their phase clock, and in
# func and capture the scan ports get the request ports' 40% of the clk period.
[[timing.port]]
name = ["req*", "rsp*", "ahb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched in the layout; the RTL ties scan_out low"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one shift phase to the next, transparent while the launching phase's clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register space is 4 KB; the fabric's decoder selects the block with ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "burst type and protection are ignored, and a burst is taken as a string of single transfers, so SEQ and NONSEQ are handled alike"

# Crossings between clk and hclk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each into its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xreq_q", "u_config.xack_q", "u_rst_sync.stage4_n_q"]
reason = "request and acknowledge of the AHB handshake, and the core reset seen by the AHB side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xop_q", "u_ahb.xoffset_q", "u_ahb.xwdata_q", "u_ahb.data_reg", "u_config.xerror_q", "u_config.xrdata_q", "u_config.xrdata_wide_q"]
reason = "held by the handshake until the synchronized request or acknowledge takes it"

