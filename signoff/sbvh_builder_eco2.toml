include = "signoff/sbvh_builder_eco2.limits.toml"
design = "$sources/design.json"
patience = 3

# The patched sources, and the layout that the ECO writes. Runs on release
# 1.3's own RTL and layout point these at it with -D.
[vars]
sources = "build/eco2/src"
layout = "build/eco2/results"

# the patched RTL resynthesized, and the ECO's layout on release 1.3's database
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3's final layout, rebuilt from its commit. The change reconnects
# spare cells in metal and adds, moves, resizes or removes no cell.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# The rerouted nets change M1 to M7 and the vias between them. The layers
# named here keep every shape.
layers = ["V0", "V7", "M8", "V8", "M9"]

[[mode]]
name = "func"
sdc = ["$sources/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$sources/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["$sources/tb/macros/strict/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$sources/tb/macros/strict/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$sources/tb/macros/strict/fakeram7_64x256.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# por_n also gates the seven handshake outputs at their pins, outside its
# synchronizer. Those paths end at ports, which the crossing search does not
# take as crossings (an entry for them matched nothing), so they have no entry
# here. The constraints time them in mode func and the bench checks them.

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

# The plan of the change: seven spare AND gates between the output registers'
# inverters and the port buffers, and spare buffers on the por_n net to them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Seven old nets into the port buffers, seven gate outputs, the por_n net
# behind its port buffer and five repeater nets, and the tie nets of the ten
# spare groups whose inputs were taken off them.
[[goal]]
figure = "nets_rerouted"
max = 30
