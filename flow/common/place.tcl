source flow/common/load.tcl
source flow/common/padding.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose

source flow/common/report.tcl
source flow/common/save.tcl
