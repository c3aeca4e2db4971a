source flow/common/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Upright TopMetal1 straps carry the grid and are its pins. Below them the
# cells' rails reach Metal4 straps and thin Metal5 straps, as in a lane,
# because a via stack from Metal1 to TopMetal1 would land on reserved tracks.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer Metal4 -width $top_metal4_strap_width -pitch $top_metal4_strap_pitch \
  -offset [expr {$top_metal4_strap_pitch / 4.0}]
set vdd_centre $top_metal5_vdd_offset
set vss_centre [expr {$vdd_centre + $top_metal5_strap_pitch / 2.0}]
add_pdn_stripe -grid top -layer Metal5 -width $metal5_strap_width -pitch $top_metal5_strap_pitch \
  -offset $vdd_centre -nets VDD
add_pdn_stripe -grid top -layer Metal5 -width $metal5_strap_width -pitch $top_metal5_strap_pitch \
  -offset $vss_centre -nets VSS
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset [expr {$topmetal1_strap_pitch / 4.0}]
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# SRAM GRID
# The core's Metal5 straps continue over each macro and cross its upright
# Metal4 supply pins, the periphery band (VDD! in the lowest 47 um) included.
# Rows sit on the block step, which keeps these straps off reserved tracks.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_512x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $top_metal5_strap_pitch \
  -offset $vdd_centre -nets VDD
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $top_metal5_strap_pitch \
  -offset $vss_centre -nets VSS
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# LANE GRID
# A lane brings its own Metal5 straps as pins, joined here from TopMetal1.
define_pdn_grid -macro -name lane -cells {eq_lane} -grid_over_boundary
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -error_file $build/3_pdn.VDD.rpt
check_power_grid -net VSS -error_file $build/3_pdn.VSS.rpt

source flow/common/check_reserved.tcl
source flow/common/reserved_tracks.tcl
source flow/common/save.tcl
