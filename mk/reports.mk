# LAYOUT REPORTS
# Cell area by kind at both levels, and the flat clock tree split by stage
# at the slow corner, on the settings of flat timing.
.PHONY: area-report clock-split

REPORTS := $(OWN_CHECKS)/reports
AREA_STAGE ?= $(FINAL_STAGE)

area-report:
	@mkdir -p $(REPORTS)
	status=0; \
	for level in lane demod; do \
	  env LAYOUT=$(BUILD)/$$level/$(AREA_STAGE).odb $(PNR) scripts/area_by_kind.tcl > $(REPORTS)/area_$$level.log 2>&1 || status=1; \
	  echo "$$level:"; sed -n '/^kind /,$$p' $(REPORTS)/area_$$level.log; \
	done; \
	exit $$status

clock-split:
	@mkdir -p $(REPORTS)
	env $(call flat_env,slow) $(CLOCK_ENV) CHECK="clock split" LANE_VIEW_LIB=$(LANE)/eq_lane_slow.lib \
	  $(PNR) scripts/flat_timing/clock_split.tcl > $(REPORTS)/clock_split.log 2>&1 || { tail -20 $(REPORTS)/clock_split.log; exit 1; }
	grep -E '^(u_idle_gate|registers|SRAM|u_[a-z_]+ |u_lane[0-9]:|latest register|clock split)' $(REPORTS)/clock_split.log
