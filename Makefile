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
export SLOW_LIB := $(CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB := $(CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export RC_SETTINGS := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Scan twins, clock gates without a test enable, tristates, delay cells
# and probe-like cells stay out of synthesis and repair.
export DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlygate* sg13g2_fill_* sg13g2_decap_*

include tools/tools.mk

.PHONY: all lane-synth lane-floorplan lane-gpl lane-place lane-views \
  demod-synth demod-floorplan demod-gpl demod-place pictures FORCE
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
LANE_RTL = rtl/common/nutria_pkg.sv $(sort $(wildcard rtl/lane/*.sv))
COMMON_TCL := $(wildcard $(FLOW)/common/*.tcl)

# LANE
LANE := $(BUILD)/lane
LANE_SDC ?= constraints/lane_func.sdc
LANE_ENV = TOP=eq_lane BUILD_DIR=$(LANE) SDC=$(LANE_SDC) MACRO_LEFS=$(SRAM) MACRO_SLOW_LIBS= MACRO_FAST_LIBS=

$(eval $(call stamp,$(LANE)/synth,,tools/synth.tcl tools/tools.mk $(LANE_RTL) $(LANE_SDC),$(LANE_RTL) $(LANE_SDC)))
$(LANE)/synth.v: $(LANE)/synth.sum
	env $(LANE_ENV) OUT_DIR=$(LANE) RTL_FILES="$(LANE_RTL)" BLACKBOXES= \
	  $(SYNTHESIS) > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(LANE)/synth.log

$(eval $(call stamp,$(LANE)/2_floorplan,$(LANE)/synth.sum,$(COMMON_TCL) $(FLOW)/lane/floorplan.tcl))
$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sum | $(LANE)/synth.v
	env $(LANE_ENV) NETLIST=$(LANE)/synth.v STAGE=2_floorplan \
	  $(PNR) $(FLOW)/lane/floorplan.tcl > $(LANE)/2_floorplan.log 2>&1 || { tail -20 $(LANE)/2_floorplan.log; exit 1; }

$(eval $(call stamp,$(LANE)/3_pdn,$(LANE)/2_floorplan.sum,$(FLOW)/lane/pdn.tcl))
$(LANE)/3_pdn.odb: $(LANE)/3_pdn.sum | $(LANE)/2_floorplan.odb
	env $(LANE_ENV) FROM_STAGE=2_floorplan STAGE=3_pdn \
	  $(PNR) $(FLOW)/lane/pdn.tcl > $(LANE)/3_pdn.log 2>&1 || { tail -20 $(LANE)/3_pdn.log; exit 1; }

$(eval $(call stamp,$(LANE)/4_gpl,$(LANE)/3_pdn.sum,$(FLOW)/common/gpl.tcl))
$(LANE)/4_gpl.odb: $(LANE)/4_gpl.sum | $(LANE)/3_pdn.odb
	env $(LANE_ENV) FROM_STAGE=3_pdn STAGE=4_gpl \
	  $(PNR) $(FLOW)/common/gpl.tcl > $(LANE)/4_gpl.log 2>&1 || { tail -20 $(LANE)/4_gpl.log; exit 1; }

$(eval $(call stamp,$(LANE)/5_place,$(LANE)/4_gpl.sum,$(FLOW)/common/place.tcl $(FLOW)/scan_stitch.tcl))
$(LANE)/5_place.odb: $(LANE)/5_place.sum | $(LANE)/4_gpl.odb
	env $(LANE_ENV) FROM_STAGE=4_gpl STAGE=5_place \
	  $(PNR) $(FLOW)/common/place.tcl > $(LANE)/5_place.log 2>&1 || { tail -20 $(LANE)/5_place.log; exit 1; }

# Views come from the last stage so far, one session a corner, from an SDC
# without driving cells, whose slow-corner delay would enter every arc.
LANE_VIEW_STAGE ?= 5_place
$(eval $(call stamp,$(LANE)/views,$(LANE)/$(LANE_VIEW_STAGE).sum,$(FLOW)/common/views.tcl,$(LANE_VIEW_STAGE)))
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
lane-views: $(LANE)/eq_lane.lef

# DEMODULATOR
DEMOD := $(BUILD)/demod
DEMOD_SDC ?= constraints/demod_func.sdc
LANE_VIEWS = $(LANE)/eq_lane.lef $(LANE)/eq_lane_slow.lib $(LANE)/eq_lane_fast.lib
DEMOD_ENV = TOP=nutria_demod BUILD_DIR=$(DEMOD) SDC=$(DEMOD_SDC) \
  MACRO_LEFS="$(SRAM) $(LANE)/eq_lane.lef" \
  MACRO_SLOW_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib $(LANE)/eq_lane_slow.lib" \
  MACRO_FAST_LIBS="$(SRAM_LIB)_fast_1p32V_m55C.lib $(LANE)/eq_lane_fast.lib"

$(eval $(call stamp,$(DEMOD)/synth,$(LANE)/views.sum,tools/synth.tcl tools/tools.mk rtl/files.f $(RTL_FILES) $(DEMOD_SDC),$(RTL_FILES) $(DEMOD_SDC)))
$(DEMOD)/synth.v: $(DEMOD)/synth.sum | $(LANE)/eq_lane.lef
	env $(DEMOD_ENV) OUT_DIR=$(DEMOD) RTL_FILES="$(RTL_FILES)" BLACKBOXES=eq_lane \
	  $(SYNTHESIS) > $(DEMOD)/synth.log 2>&1 || { tail -20 $(DEMOD)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(DEMOD)/synth.log

$(eval $(call stamp,$(DEMOD)/2_floorplan,$(DEMOD)/synth.sum,$(COMMON_TCL) $(FLOW)/demod/floorplan.tcl))
$(DEMOD)/2_floorplan.odb: $(DEMOD)/2_floorplan.sum | $(DEMOD)/synth.v
	env $(DEMOD_ENV) NETLIST=$(DEMOD)/synth.v STAGE=2_floorplan \
	  $(PNR) $(FLOW)/demod/floorplan.tcl > $(DEMOD)/2_floorplan.log 2>&1 || { tail -20 $(DEMOD)/2_floorplan.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/3_pdn,$(DEMOD)/2_floorplan.sum,$(FLOW)/demod/pdn.tcl))
$(DEMOD)/3_pdn.odb: $(DEMOD)/3_pdn.sum | $(DEMOD)/2_floorplan.odb
	env $(DEMOD_ENV) FROM_STAGE=2_floorplan STAGE=3_pdn \
	  $(PNR) $(FLOW)/demod/pdn.tcl > $(DEMOD)/3_pdn.log 2>&1 || { tail -20 $(DEMOD)/3_pdn.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/4_gpl,$(DEMOD)/3_pdn.sum,$(FLOW)/common/gpl.tcl))
$(DEMOD)/4_gpl.odb: $(DEMOD)/4_gpl.sum | $(DEMOD)/3_pdn.odb
	env $(DEMOD_ENV) FROM_STAGE=3_pdn STAGE=4_gpl \
	  $(PNR) $(FLOW)/common/gpl.tcl > $(DEMOD)/4_gpl.log 2>&1 || { tail -20 $(DEMOD)/4_gpl.log; exit 1; }

$(eval $(call stamp,$(DEMOD)/5_place,$(DEMOD)/4_gpl.sum,$(FLOW)/common/place.tcl $(FLOW)/scan_stitch.tcl))
$(DEMOD)/5_place.odb: $(DEMOD)/5_place.sum | $(DEMOD)/4_gpl.odb
	env $(DEMOD_ENV) FROM_STAGE=4_gpl STAGE=5_place \
	  $(PNR) $(FLOW)/common/place.tcl > $(DEMOD)/5_place.log 2>&1 || { tail -20 $(DEMOD)/5_place.log; exit 1; }

demod-synth: $(DEMOD)/synth.v
demod-floorplan: $(DEMOD)/3_pdn.odb
demod-gpl: $(DEMOD)/4_gpl.odb
demod-place: $(DEMOD)/5_place.odb

# PICTURES
# Sixteen colours keep each picture small enough to commit.
PICTURE_STAGE ?= 5_place
pictures: runs/lane.png runs/demod.png
runs/lane.png: $(LANE)/$(PICTURE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF)" DEF=$(LANE)/$(PICTURE_STAGE).def IMAGE=$@ \
	  openroad -no_init -exit $(FLOW)/common/picture.tcl > $(LANE)/picture.log 2>&1 || { tail -20 $(LANE)/picture.log; exit 1; }
	convert $@ -colors 16 PNG8:$@
runs/demod.png: $(DEMOD)/$(PICTURE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM) $(LANE)/eq_lane.lef" DEF=$(DEMOD)/$(PICTURE_STAGE).def IMAGE=$@ \
	  openroad -no_init -exit $(FLOW)/common/picture.tcl > $(DEMOD)/picture.log 2>&1 || { tail -20 $(DEMOD)/picture.log; exit 1; }
	convert $@ -colors 16 PNG8:$@

FORCE:

include tools/scan.mk
-include mk/*.mk
