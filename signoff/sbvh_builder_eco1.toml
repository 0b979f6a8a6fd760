include = "signoff/sbvh_builder_eco1.limits.toml"
design = "$sources/design.json"
patience = 3

# The patched sources, and the layout that the ECO writes. make eco1-on-release
# points them at release 1.1's RTL with the patched bench, and at its layout.
[vars]
sources = "build/eco1/src"
layout = "build/eco1/results"

# the patched RTL resynthesized, and the ECO's layout on release 1.1's database
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.1's final layout, rebuilt from its commit. The change adds two
# inverters and two AND gates in free sites and moves no start cell.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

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

# The plan of the change: two registers each get an inverter of the
# synchronized reset and an AND gate on their next state. The nets rerouted
# are the two old next-state nets, the reset net that the inverters join, and
# the four new nets.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7
