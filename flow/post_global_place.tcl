# After global placement: the port buffers that the placer dropped, the scan_en tree, then the spare cells
source $::env(SBVH_ROOT)/flow/port_buffers.tcl
source $::env(SBVH_ROOT)/flow/scan_enable_tree.tcl
source $::env(SBVH_ROOT)/flow/spare_cells.tcl
