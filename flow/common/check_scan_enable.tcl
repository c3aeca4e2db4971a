set clock_tree_built 1
source flow/common/load.tcl
source flow/common/scan_enable.tcl
