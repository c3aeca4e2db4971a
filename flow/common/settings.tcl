# PLATFORM
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005
set horizontal_pitch 0.42                  ;# Metal1, Metal3 and Metal5 tracks
set vertical_pitch 0.48                    ;# Metal2 and Metal4 tracks
set clock_gate_masters {sg13g2_slgcp_1}   ;# their SCE pin is the test enable, not a scan input
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# RESERVED METAL5 TRACKS
# Track n of Metal5 lies at 0.21 + 0.42 n from the die origin and is kept free
# when n is a multiple of four. Straps sit midway between two reserved tracks,
# and a block is placed at a multiple of the period so that its tracks agree.
set reserved_period [expr {4 * $horizontal_pitch}]
set reserved_first [expr {$horizontal_pitch / 2.0}]
set reserved_clearance 0.34                ;# half wire width and wide-metal spacing
set metal5_strap_width 0.90
set metal5_strap_centre [expr {$reserved_first + $reserved_period / 2.0}]

# block origins snap to this step, a common multiple of rows and reserved tracks
set block_step_y [expr {9 * $reserved_period}]

# FLOORPLAN
set padding_min_pins 6                     ;# cells with this many signal pins get a site each side
set macro_halo 10.0
set lane_utilization 0.58
set lane_area_goal 393000.0                 ;# um2, the outline goal of the lane's limits
set top_utilization 0.53
set sram_gap 95.0                          ;# between SRAMs of a row, for crossings

# Placement, the clock tree and repair add this share to the cell area that
# the top's floorplan measures, so its rows are sized for the target after
# them. The top's final layout in demod-route-3 held 18.3% more than its
# floorplan. The clock gates took the load-enable multiplexers out of the
# top's netlist (9% less synthesized area), but its gated trees and hold
# buffers brought the cells at global route back to 1.0's, 30% over the
# floorplan's.
set top_growth 0.30

# A channel of whole sites keeps every pair of lanes equally far apart
# once their origins snap to the site grid.
set lane_channel [expr {floor(40.0 / $site_width) * $site_width}]
# A lane's rows keep one site from its west and east edges and one track
# from its south and north edges, because wells reach 0.24 um past the ends
# of a row and rails 0.22 um past the outer rows, and the outline of a hard
# macro must bound its layout. Whole sites and tracks keep the cells' pins
# on the routing tracks.
set lane_row_margin_x $site_width
set lane_row_margin_y $horizontal_pitch
set south_strip 100.0
set channel_a_extra [expr {2 * $block_step_y}]   ;# whole block steps, so the die keeps its height
set lane_gap 20.0                          ;# between the lane row and rows D0 and D1, halos only
set top_end_margin 40.0                    ;# west and east of the outer lanes
set top_core_space_x [expr {21 * $site_width}]
set top_core_space_y $block_step_y
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set clock_pin_layer Metal5                 ;# top clock pins, where the trunk starts
set strap_pin_clearance 0.8                ;# from a lane pin to a Metal4 strap

# POWER GRID
# Strap pitches follow from each level's share of the IR drop limit and the
# SRAMs' supply pins, as the plan derives them.
set rail_width 0.44
set metal4_strap_width 1.60
set metal4_strap_pitch 100.80
set metal5_strap_pitch [expr {30 * $reserved_period}]

# The top's cell areas are narrow bands between macros, and every band must
# hold a strap of each net on both Metal4 and Metal5, or its rails float.
set top_metal4_strap_width 1.20
set top_metal4_strap_pitch 25.20
set top_metal5_strap_pitch [expr {24 * $reserved_period}]
set top_metal5_vdd_offset [expr {$metal5_strap_centre + $reserved_period}]
set topmetal1_strap_width 2.20
set topmetal1_strap_pitch 151.20

# PLACEMENT
set placement_density 0.65
set port_buffer_cell sg13g2_buf_2
set signal_layers Metal2-Metal5
set top_signal_layers Metal2-TopMetal1
set setup_margin 0.0

# TIES AND SPARES
# A tie cell serves one macro, one row or one spare cluster, within this
# many pins and this span along the row or the macro's edge; a cluster's own
# tie takes 46 pins. An SRAM's tied pins come five to a bit, among its data
# pins, and a tie net along the whole edge left the detailed router stuck on
# their access, so a macro's tie serves one bit's pins. At the top, with
# ties of 300 um along the rows of channel A, which is crowded from east to
# west, detailed routing left 12 violations there. With 100 um it routed
# clean.
set tie_max_pins 48
set tie_max_span {eq_lane {row 300.0 macro 10.0} nutria_demod {row 100.0 macro 10.0}}
set tie_max_wire 400.0                     ;# um of routed wire on one tie net
# The repairs and legalizations after the ties were last shared move a tied
# cell by up to three rows either way, so a row tie's cells may lie within
# seven adjacent rows (26.46 um).
set tie_row_band 6                         ;# row steps between a row tie's lowest and highest load
# Each cluster holds the cells of a small metal-only change. Clusters are
# placed so that every register lies within the cover distance of one, which
# leaves room for legalization inside the plan's 250 um in the lane and 400
# um at the top. They take 1% to 2% of the lane's cells at synthesis and 1%
# to 3% of the top's, whose registers lie in bands over 3.25 mm.
set spare_mix {
  dff sg13g2_sdfrbpq_1 2
  mux2 sg13g2_mux2_1 2
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  aoi21 sg13g2_a21oi_1 2
  xor2 sg13g2_xor2_1 2
  inv sg13g2_inv_1 4
  buf sg13g2_buf_2 2
  dlygate sg13g2_dlygate4sd3_1 2
  diode sg13g2_antennanp 2
  icg sg13g2_slgcp_1 1
}
set spare_tie_master sg13g2_tielo
set spare_cover {eq_lane 220.0 nutria_demod 380.0}
set spare_share {eq_lane {0.01 0.02} nutria_demod {0.01 0.03}}
set spare_max_spread 100.0                 ;# um, the widest extent of a cluster's cells

# CLOCK TREE AND GLOBAL ROUTE REPAIR
# The top keeps setup margin from the clock tree on, because its arithmetic
# in the pilot unit lost about 0.6 ns between global and detailed routing.
set routed_setup_margins {eq_lane 0.0 nutria_demod 0.4}

# CLOCK TREE
# The tree's own skew is bounded well inside the plan's 0.7 ns, because the
# builder otherwise spends skew on timing and routing adds to it. With a
# bound of 0.25 ns, routing and the vias' resistance spread the top's
# registers over 0.66 ns, and flat over the lanes the skew was 0.743 ns at
# the slow corner; with 0.12 ns it was 0.430 ns, for 0.6 ns more insertion.
set clock_trunk_layers Metal4-Metal5
set idle_gate_instance u_idle_gate*          ;# root of the core's gated tree at the top
set block_clock_pin clk
set block_clock_tolerance 0.05             ;# block registers against the top's, mean over the blocks
set clock_stub_length 2.0                  ;# um of lower metal allowed beside a trunk net's pin
set clock_max_skew 0.12
set clock_cluster_size 8
# The SRAMs lead their bank registers by 1.6 ns at the slow corner, which
# keeps SRAM input hold at the fast corner without hold buffers and leaves
# the read paths about 1 ns (the plan derives it with its timing budgets).
set macro_clock_lead 1.6
set sram_clock_lead_tolerance 0.1
set macro_clock_buffer sg13g2_buf_16
set sram_clock_max_skew 0.1
set sram_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_delay_buffer sg13g2_buf_4              ;# about 0.14 ns at the slow corner
# Hold is repaired with this margin on estimated wires. A trial at 0.05 ns
# at the top left the flat hold at the LLR output ports at -0.004 ns.
set hold_margin 0.1
# The first pass of the hold repair takes the delay cell, to the margin less
# about one buffer's delay at the fast corner (buf_1, 0.049 ns); the second
# takes buffers. Delay cells stay under the flow's don't-use list elsewhere.
set hold_delay_cells sg13g2_dlygate4sd3_1
set hold_buffer_cells sg13g2_buf_*
set hold_input_buffer sg13g2_buf_1
set hold_delay_lowering 0.05
set hold_cell_names hold*
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4

# ROUTING
# Metal2 and Metal3 lose the most capacity to pin access. TopMetal1 is the
# only layer that crosses an SRAM row north to south, but its wide wires and
# vias crowd at the row edges, where full use left shorts that the detailed
# router could not clear. Metal5 carries the channels' long buses and the
# TopMetal1 vias' landings: with a tenth of it kept free, 92 shorts and
# spacing faults on TopMetal1 and Metal5 stayed at the edges of rows H0 and
# D0; with 15% the first call of the detailed router left none. TopMetal1 at
# 15% and at 30% gave the same global route, since its straps already take
# more than that.
set routing_adjustments {Metal2 0.45 Metal3 0.25 Metal4 0.1 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_calls 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# VIEWS
# A block's abstract keeps its shapes this near the edge.
set abstract_edge_detail 3.0
