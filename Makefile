# SETTINGS
THREADS ?= 4
BUILD := build
FLOW := flow
PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(PDK)/sg13g2_stdcell
SRAM := $(PDK)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_LIB := $(PDK)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist

export THREADS
export TECH_LEF := $(CELLS)/lef/sg13g2_tech.lef
export SC_LEF := $(CELLS)/lef/sg13g2_stdcell.lef
# The cells' timing comes from the flow platform's Liberty (revision 0.1.3),
# which sign-off reads. The kit's revision 0.1.4 gives most input pins a
# range of capacitance, and its early minimum cost the lane's hold-critical
# endpoints 21 ps at the fast corner against sign-off.
CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export SLOW_LIB := $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB := $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib
export RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export EXTRACTION_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
CELL_GDS := $(CELLS)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Scan twins, clock gates without a test enable, tristates, delay cells
# and probe-like cells stay out of synthesis and repair.
export DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*

include tools/tools.mk

.PHONY: all lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route lane-final lane-views lane-bad-inputs \
  demod-synth demod-floorplan demod-gpl demod-place demod-cts demod-grt demod-route demod-eco demod-final pictures FORCE
all: demod-place

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds a hash of its inputs and of the stamp before it, and is
# rewritten only when that hash changes. Outputs of earlier stages are
# order-only prerequisites, so they are built but never compared by date.
define stamp
$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(4)'; cat $(2) $(3); } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

RTL_FILES = $(shell grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f)
LANE_RTL = rtl/common/nutria_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/lane/*.sv))
# Each stage is stamped with the common scripts that it sources.
COMMON_TCL := $(addprefix $(FLOW)/common/,settings.tcl load.tcl save.tcl area.tcl scan_replace.tcl tracks.tcl pins.tcl) $(PNR_COMMANDS)
PDN_TCL := $(FLOW)/common/check_reserved.tcl $(FLOW)/common/reserved_tracks.tcl
REPORT_TCL := $(FLOW)/common/padding.tcl $(FLOW)/common/report.tcl $(FLOW)/common/hold_repair.tcl
CTS_TCL := $(addprefix $(FLOW)/common/,cts.tcl hold_repair.tcl tie_share.tcl clock_report.tcl always_on_balance.tcl sram_clock_detach.tcl sram_clock_attach.tcl sram_clock_balance.tcl \
  scan_enable.tcl scan_enable_tree.tcl scan_enable_split.tcl) $(PNR_SETTINGS)
PLACE_TCL := $(addprefix $(FLOW)/common/,place.tcl bank_registers.tcl tie_share.tcl spares.tcl port_buffers.tcl port_diodes.tcl data_inputs.tcl) $(FLOW)/scan_stitch.tcl
GRT_TCL := $(addprefix $(FLOW)/common/,grt.tcl clock_layers.tcl clock_report.tcl always_on_balance.tcl sram_clock_balance.tcl \
  scan_enable_split.tcl scan_enable_tree.tcl) $(REPORT_TCL)
# The route and repair stages end in the same finishing script.
FINISH_TCL := $(addprefix $(FLOW)/common/,route_finish.tcl pin_landings.tcl wire_boxes.tcl violations.tcl \
  clock_report.tcl clock_layers.tcl parasitics.tcl) $(REPORT_TCL)
ROUTE_TCL := $(FLOW)/common/route.tcl $(FINISH_TCL)
ECO_TCL := $(addprefix $(FLOW)/common/,eco.tcl tie_bands.tcl via_resistance.tcl sram_clock_balance.tcl scan_enable_split.tcl scan_enable_tree.tcl) $(FINISH_TCL) $(PNR_SETTINGS)
FINAL_TCL := $(FLOW)/common/final.tcl $(FLOW)/common/gds_merge.py

# LATER STAGES
# $(1) build folder, $(2) stage, $(3) stage before, $(4) script, $(5) environment
define pnr_stage
$(1)/$(2).odb: $(1)/$(2).sum | $(1)/$(3).odb
	env $(5) FROM_STAGE=$(3) STAGE=$(2) \
	  $$(PNR) $(4) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }
endef

# $(1) build folder, $(2) top cell, $(3) LEFs, $(4) GDS files
define gds_merge
	env LEFS="$(3)" GDS_FILES="$(4)" LAYER_MAP=$(LAYER_MAP) \
	  $(PYTHON_EXE) $(FLOW)/common/gds_merge.py $(1)/9_final.def $(2) $(1)/$(2).gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef

# LANE
LANE := $(BUILD)/lane
LANE_SDC ?= constraints/lane_func.sdc
LANE_ENV = TOP=eq_lane BUILD_DIR=$(LANE) SDC=$(LANE_SDC) MACRO_LEFS=$(SRAM) MACRO_SLOW_LIBS= MACRO_FAST_LIBS=

$(eval $(call stamp,$(LANE)/synth,,tools/synth.tcl tools/tools.mk $(LANE_RTL) $(LANE_SDC),$(LANE_RTL) $(LANE_SDC) $(SLOW_LIB) $(FAST_LIB)))
$(LANE)/synth.v: $(LANE)/synth.sum
	env $(LANE_ENV) OUT_DIR=$(LANE) RTL_FILES="$(LANE_RTL)" BLACKBOXES= \
	  $(SYNTHESIS) > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; }
	@grep -h '$(SYNTHESIS_SUMMARY)' $(LANE)/synth.log

$(eval $(call stamp,$(LANE)/2_floorplan,$(LANE)/synth.sum,$(COMMON_TCL) $(FLOW)/lane/floorplan.tcl))
$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sum | $(LANE)/synth.v
	env $(LANE_ENV) NETLIST=$(LANE)/synth.v STAGE=2_floorplan \
	  $(PNR) $(FLOW)/lane/floorplan.tcl > $(LANE)/2_floorplan.log 2>&1 || { tail -20 $(LANE)/2_floorplan.log; exit 1; }

$(eval $(call stamp,$(LANE)/3_pdn,$(LANE)/2_floorplan.sum,$(FLOW)/lane/pdn.tcl $(PDN_TCL)))
$(LANE)/3_pdn.odb: $(LANE)/3_pdn.sum | $(LANE)/2_floorplan.odb
	env $(LANE_ENV) FROM_STAGE=2_floorplan STAGE=3_pdn \
	  $(PNR) $(FLOW)/lane/pdn.tcl > $(LANE)/3_pdn.log 2>&1 || { tail -20 $(LANE)/3_pdn.log; exit 1; }

$(eval $(call stamp,$(LANE)/4_gpl,$(LANE)/3_pdn.sum,$(FLOW)/common/gpl.tcl $(REPORT_TCL)))
$(LANE)/4_gpl.odb: $(LANE)/4_gpl.sum | $(LANE)/3_pdn.odb
	env $(LANE_ENV) FROM_STAGE=3_pdn STAGE=4_gpl \
	  $(PNR) $(FLOW)/common/gpl.tcl > $(LANE)/4_gpl.log 2>&1 || { tail -20 $(LANE)/4_gpl.log; exit 1; }

$(eval $(call stamp,$(LANE)/5_place,$(LANE)/4_gpl.sum,$(PLACE_TCL) $(REPORT_TCL)))
$(LANE)/5_place.odb: $(LANE)/5_place.sum | $(LANE)/4_gpl.odb
	env $(LANE_ENV) FROM_STAGE=4_gpl STAGE=5_place \
	  $(PNR) $(FLOW)/common/place.tcl > $(LANE)/5_place.log 2>&1 || { tail -20 $(LANE)/5_place.log; exit 1; }

$(eval $(call stamp,$(LANE)/6_cts,$(LANE)/5_place.sum,$(CTS_TCL)))
$(eval $(call pnr_stage,$(LANE),6_cts,5_place,$(FLOW)/common/cts.tcl,$(LANE_ENV)))

$(eval $(call stamp,$(LANE)/7_grt,$(LANE)/6_cts.sum,$(GRT_TCL)))
$(eval $(call pnr_stage,$(LANE),7_grt,6_cts,$(FLOW)/common/grt.tcl,$(LANE_ENV)))

$(eval $(call stamp,$(LANE)/8_route,$(LANE)/7_grt.sum,$(ROUTE_TCL)))
$(eval $(call pnr_stage,$(LANE),8_route,7_grt,$(FLOW)/common/route.tcl,$(LANE_ENV)))

$(eval $(call stamp,$(LANE)/9_final,$(LANE)/8_route.sum,$(FINAL_TCL)))
$(eval $(call pnr_stage,$(LANE),9_final,8_route,$(FLOW)/common/final.tcl,$(LANE_ENV)))
$(LANE)/eq_lane.gds: $(LANE)/9_final.odb
	$(call gds_merge,$(LANE),eq_lane,$(TECH_LEF) $(SC_LEF),$(CELL_GDS))

# Views come from the final stage, one session a corner, from an SDC
# without driving cells, whose slow-corner delay would enter every arc.
LANE_VIEW_STAGE ?= 9_final
$(eval $(call stamp,$(LANE)/views,$(LANE)/$(LANE_VIEW_STAGE).sum,$(addprefix $(FLOW)/common/,views.tcl via_resistance.tcl abstract_pins.tcl lef_obstructions.tcl wire_boxes.tcl) \
  $(FLOW)/handoff/scale_capacitance.awk \
  $(PNR_COMMANDS),$(LANE_VIEW_STAGE)))
$(LANE)/eq_lane.lef: $(LANE)/views.sum | $(LANE)/$(LANE_VIEW_STAGE).odb
	sed '/set_driving_cell/d' $(LANE_SDC) > $(LANE)/views.sdc
	for corner in slow typ fast; do \
	  env $(LANE_ENV) SDC=$(LANE)/views.sdc FROM_STAGE=$(LANE_VIEW_STAGE) CORNER=$$corner \
	    $(PNR) $(FLOW)/common/views.tcl > $(LANE)/views_$$corner.log 2>&1 || { tail -20 $(LANE)/views_$$corner.log; exit 1; }; \
	done

lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/3_pdn.odb
lane-gpl: $(LANE)/4_gpl.odb
lane-place: $(LANE)/5_place.odb
lane-cts: $(LANE)/6_cts.odb
lane-grt: $(LANE)/7_grt.odb
lane-route: $(LANE)/8_route.odb
lane-final: $(LANE)/eq_lane.gds
lane-views: $(LANE)/eq_lane.lef

# BAD INPUTS
# Each check of the later stages must refuse one input: a scan enable tree
# held to two loads a net, a detailed route stopped after one second, a GDS
# merge without the cells' GDS, and a final stage given a gate on a long wire.
LANE_BAD := $(LANE)/bad_inputs
lane-bad-inputs: $(LANE)/9_final.odb
	@mkdir -p $(LANE_BAD)
	if env $(LANE_ENV) FROM_STAGE=9_final STAGE=check SCAN_ENABLE_FANOUT=2 \
	  $(PNR) $(FLOW)/common/check_scan_enable.tcl > $(LANE_BAD)/scan_enable.log 2>&1; then \
	  echo "scan enable check passed a limit of two loads"; exit 1; fi
	grep 'scan enable:' $(LANE_BAD)/scan_enable.log
	if env $(LANE_ENV) BUILD_DIR=$(LANE_BAD) FROM_STAGE=../7_grt STAGE=8_route ROUTE_TIME_LIMIT=1 \
	  $(PNR) $(FLOW)/common/route.tcl > $(LANE_BAD)/route.log 2>&1; then \
	  echo "route check passed a route stopped early"; exit 1; fi
	grep 'detailed route left' $(LANE_BAD)/route.log
	if env LEFS="$(TECH_LEF) $(SC_LEF)" GDS_FILES="$(SRAM_GDS)" LAYER_MAP=$(LAYER_MAP) \
	  $(PYTHON_EXE) $(FLOW)/common/gds_merge.py $(LANE)/9_final.def eq_lane $(LANE_BAD)/eq_lane.gds > $(LANE_BAD)/gds.log 2>&1; then \
	  echo "GDS merge passed without the cells' GDS"; exit 1; fi
	grep -m 3 'has no layout' $(LANE_BAD)/gds.log
	env $(LANE_ENV) BUILD_DIR=$(LANE_BAD) FROM_STAGE=../9_final \
	  $(PNR) $(FLOW)/common/antenna_bad.tcl > $(LANE_BAD)/antenna_bad.log 2>&1 || { tail -20 $(LANE_BAD)/antenna_bad.log; exit 1; }
	if env $(LANE_ENV) BUILD_DIR=$(LANE_BAD) FROM_STAGE=antenna_bad STAGE=9_final \
	  $(PNR) $(FLOW)/common/final.tcl > $(LANE_BAD)/final.log 2>&1; then \
	  echo "final stage passed a gate on a long wire"; exit 1; fi
	grep 'break the antenna rules' $(LANE_BAD)/final.log

# DEMODULATOR
DEMOD := $(BUILD)/demod
DEMOD_SDC ?= constraints/demod_func.sdc
LANE_VIEWS = $(LANE)/eq_lane.lef $(LANE)/eq_lane_slow.lib $(LANE)/eq_lane_fast.lib
DEMOD_ENV = TOP=nutria_demod BUILD_DIR=$(DEMOD) SDC=$(DEMOD_SDC) \
  MACRO_LEFS="$(SRAM) $(LANE)/eq_lane.lef" \
  MACRO_SLOW_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib $(LANE)/eq_lane_slow.lib" \
  MACRO_FAST_LIBS="$(SRAM_LIB)_fast_1p32V_m55C.lib $(LANE)/eq_lane_fast.lib"

$(eval $(call stamp,$(DEMOD)/synth,$(LANE)/views.sum,tools/synth.tcl tools/tools.mk rtl/files.f $(RTL_FILES) $(DEMOD_SDC),$(RTL_FILES) $(DEMOD_SDC) $(SLOW_LIB) $(FAST_LIB)))
$(DEMOD)/synth.v: $(DEMOD)/synth.sum | $(LANE)/eq_lane.lef
	env $(DEMOD_ENV) OUT_DIR=$(DEMOD) RTL_FILES="$(RTL_FILES)" BLACKBOXES=eq_lane \
	  $(SYNTHESIS) > $(DEMOD)/synth.log 2>&1 || { tail -20 $(DEMOD)/synth.log; exit 1; }
	@grep -h '$(SYNTHESIS_SUMMARY)' $(DEMOD)/synth.log

$(eval $(call stamp,$(DEMOD)/2_floorplan,$(DEMOD)/synth.sum,$(COMMON_TCL) $(FLOW)/demod/floorplan.tcl))
$(DEMOD)/2_floorplan.odb: $(DEMOD)/2_floorplan.sum | $(DEMOD)/synth.v
	env $(DEMOD_ENV) NETLIST=$(DEMOD)/synth.v STAGE=2_floorplan \
	  $(PNR) $(FLOW)/demod/floorplan.tcl > $(DEMOD)/2_floorplan.log 2>&1 || { tail -20 $(DEMOD)/2_floorplan.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/3_pdn,$(DEMOD)/2_floorplan.sum,$(FLOW)/demod/pdn.tcl $(PDN_TCL)))
$(DEMOD)/3_pdn.odb: $(DEMOD)/3_pdn.sum | $(DEMOD)/2_floorplan.odb
	env $(DEMOD_ENV) FROM_STAGE=2_floorplan STAGE=3_pdn \
	  $(PNR) $(FLOW)/demod/pdn.tcl > $(DEMOD)/3_pdn.log 2>&1 || { tail -20 $(DEMOD)/3_pdn.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/4_gpl,$(DEMOD)/3_pdn.sum,$(FLOW)/common/gpl.tcl $(REPORT_TCL)))
$(DEMOD)/4_gpl.odb: $(DEMOD)/4_gpl.sum | $(DEMOD)/3_pdn.odb
	env $(DEMOD_ENV) FROM_STAGE=3_pdn STAGE=4_gpl \
	  $(PNR) $(FLOW)/common/gpl.tcl > $(DEMOD)/4_gpl.log 2>&1 || { tail -20 $(DEMOD)/4_gpl.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/5_place,$(DEMOD)/4_gpl.sum,$(PLACE_TCL) $(REPORT_TCL)))
$(DEMOD)/5_place.odb: $(DEMOD)/5_place.sum | $(DEMOD)/4_gpl.odb
	env $(DEMOD_ENV) FROM_STAGE=4_gpl STAGE=5_place \
	  $(PNR) $(FLOW)/common/place.tcl > $(DEMOD)/5_place.log 2>&1 || { tail -20 $(DEMOD)/5_place.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/6_cts,$(DEMOD)/5_place.sum,$(CTS_TCL)))
$(eval $(call pnr_stage,$(DEMOD),6_cts,5_place,$(FLOW)/common/cts.tcl,$(DEMOD_ENV)))

$(eval $(call stamp,$(DEMOD)/7_grt,$(DEMOD)/6_cts.sum,$(GRT_TCL)))
$(eval $(call pnr_stage,$(DEMOD),7_grt,6_cts,$(FLOW)/common/grt.tcl,$(DEMOD_ENV)))

$(eval $(call stamp,$(DEMOD)/8_route,$(DEMOD)/7_grt.sum,$(ROUTE_TCL)))
$(eval $(call pnr_stage,$(DEMOD),8_route,7_grt,$(FLOW)/common/route.tcl,$(DEMOD_ENV)))

# The top's routed database gets one more round of repair on extracted wires.
$(eval $(call stamp,$(DEMOD)/8_eco,$(DEMOD)/8_route.sum,$(ECO_TCL)))
$(eval $(call pnr_stage,$(DEMOD),8_eco,8_route,$(FLOW)/common/eco.tcl,$(DEMOD_ENV)))

$(eval $(call stamp,$(DEMOD)/9_final,$(DEMOD)/8_eco.sum,$(FINAL_TCL)))
$(eval $(call pnr_stage,$(DEMOD),9_final,8_eco,$(FLOW)/common/final.tcl,$(DEMOD_ENV)))
$(DEMOD)/nutria_demod.gds: $(DEMOD)/9_final.odb $(LANE)/eq_lane.gds
	$(call gds_merge,$(DEMOD),nutria_demod,$(TECH_LEF) $(SC_LEF) $(SRAM) $(LANE)/eq_lane.lef,$(CELL_GDS) $(SRAM_GDS) $(LANE)/eq_lane.gds)

# The technology LEF that sign-off reads calls the TopVia1 array rule
# viagen56, where the kit's calls it viaTop1Array. Generated vias in a DEF
# carry their whole geometry, so sign-off reads a copy with the other name.
$(DEMOD)/9_final.signoff.def: $(DEMOD)/9_final.odb
	sed 's/+ VIARULE viaTop1Array /+ VIARULE viagen56 /' $(DEMOD)/9_final.def > $@

demod-synth: $(DEMOD)/synth.v
demod-floorplan: $(DEMOD)/3_pdn.odb
demod-gpl: $(DEMOD)/4_gpl.odb
demod-place: $(DEMOD)/5_place.odb
demod-cts: $(DEMOD)/6_cts.odb
demod-grt: $(DEMOD)/7_grt.odb
demod-route: $(DEMOD)/8_route.odb
demod-eco: $(DEMOD)/8_eco.odb
demod-final: $(DEMOD)/nutria_demod.gds $(DEMOD)/9_final.signoff.def

# PICTURES
# Sixteen colours keep each picture small enough to commit.
PICTURE_STAGE ?= 9_final
pictures: runs/lane.png runs/demod.png runs/floorplan.png
runs/lane.png: $(LANE)/$(PICTURE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF)" DEF=$(LANE)/$(PICTURE_STAGE).def IMAGE=$@ \
	  openroad -no_init -exit $(FLOW)/common/picture.tcl > $(LANE)/picture.log 2>&1 || { tail -20 $(LANE)/picture.log; exit 1; }
	convert $@ -colors 16 PNG8:$@
runs/demod.png: $(DEMOD)/$(PICTURE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM) $(LANE)/eq_lane.lef" DEF=$(DEMOD)/$(PICTURE_STAGE).def IMAGE=$@ \
	  openroad -no_init -exit $(FLOW)/common/picture.tcl > $(DEMOD)/picture.log 2>&1 || { tail -20 $(DEMOD)/picture.log; exit 1; }
	convert $@ -colors 16 PNG8:$@
runs/floorplan.png: $(DEMOD)/$(PICTURE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM) $(LANE)/eq_lane.lef" DEF=$(DEMOD)/$(PICTURE_STAGE).def IMAGE=$@ \
	  openroad -threads $(THREADS) -gui -no_init -exit $(FLOW)/common/floorplan_picture.tcl > $(DEMOD)/floorplan_picture.log 2>&1 \
	  || { tail -20 $(DEMOD)/floorplan_picture.log; exit 1; }
	convert $@ -resize 800x -colors 16 PNG8:$@

FORCE:

include tools/scan.mk
-include mk/*.mk
