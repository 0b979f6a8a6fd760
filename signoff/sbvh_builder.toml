include = "signoff/sbvh_builder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n"]
modes = ["func"]
reason = "rst_n and por_n are asynchronous at the pins and each enters a two-flop synchronizer"

# Shift mode leaves scan_en free, so the resets reach the same synchronizers
# through the scan flops' data inputs there too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n"]
modes = ["shift"]
reason = "in shift mode with scan_en free, rst_n and por_n reach their two-flop synchronizers as in functional mode, and the scan paths are taken at scan_en 0"


# Fixed AXI fields. The interface specification, section AXI use: every read
# has ID 0 and every write ID 0, and every burst is INCR with 32-byte beats,
# cache 4'b0011, protection, lock and QoS 0.
[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos",
         "m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos"]
reason = "the AXI fields that the interface specification fixes: ID 0, INCR bursts of 32-byte beats, cache 4'b0011, protection, lock and QoS 0"

# Inputs that the function does not need.
[[allow]]
what = "unread_input"
names = ["cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]"]
reason = "bits 123 to 120 of a command beat are reserved in every beat type and ignored, as the interface specification's command port section says"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid"]
reason = "every transaction uses ID 0, so responses return in order and their IDs carry nothing"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "a response is an error when bit 1 of its resp is set (SLVERR or DECERR); OKAY and EXOKAY, which differ only in bit 0, both count as success, since the builder issues no exclusive access"
