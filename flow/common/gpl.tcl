source flow/common/load.tcl
source flow/common/padding.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $placement_density

source flow/common/report.tcl
source flow/common/save.tcl
