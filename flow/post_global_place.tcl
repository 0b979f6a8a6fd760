# After global placement: the port buffers that the placer dropped, the spare cells, then the scan_en tree
source $::env(SBVH_ROOT)/flow/port_buffers.tcl
source $::env(SBVH_ROOT)/flow/spare_cells.tcl
source $::env(SBVH_ROOT)/flow/scan_enable_tree.tcl
