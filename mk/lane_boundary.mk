# LANE BOUNDARY
# The paths that cross a lane pin are timed twice at each corner, flat and
# through the lane's abstract and Liberty view with the top's netlist and
# wires alone. The settings are those of flat timing in own_checks.mk.
.PHONY: lane-boundary lane-boundary-bad

LANE_BOUNDARY = $(FLAT)/lane_boundary
LANE_BOUNDARY_SCRIPT := scripts/flat_timing/lane_boundary.tcl
LANE_BOUNDARY_RESULTS = grep -E '^(parasitics|lane pins|lane boundary( at [a-z]+)?):'
lane_view_env = VIEW_LEF=$(LANE)/eq_lane.lef VIEW_LIB=$(LANE)/eq_lane_$(1).lib

# This file is read before own_checks.mk, so FLAT_PARASITICS is seen here
# only when given to make. Its default there is never placed.
ifeq ($(FLAT_PARASITICS),placed)
lane-boundary lane-boundary-bad: flat-placed-parasitics
endif

# $(call lane_boundary_env,CORNER,SIDE,MODE) gives a session's settings. A
# view setting left in the shell must not turn a flat run into a view run.
lane_boundary_env = -u VIEW_LEF -u VIEW_LIB $(call flat_env,$(1)) CHECK="lane boundary" SIDE=$(2) \
  $(if $(filter views,$(3)),$(call lane_view_env,$(1)))

# $(call lane_boundary_run,CORNER,SIDE,MODE,LOG) runs one session and keeps its status.
lane_boundary_run = env $(call lane_boundary_env,$(1),$(2),$(3)) $(PNR) $(LANE_BOUNDARY_SCRIPT) > $(4) 2>&1 || status=1; \
  $(LANE_BOUNDARY_RESULTS) $(4) || tail -20 $(4);

# Setup at the slow corner and hold at the fast one; every session runs,
# whatever the ones before it give.
lane-boundary:
	@mkdir -p $(LANE_BOUNDARY)
	status=0; \
	$(call lane_boundary_run,slow,max,flat,$(LANE_BOUNDARY)/setup_slow_flat.log) \
	$(call lane_boundary_run,slow,max,views,$(LANE_BOUNDARY)/setup_slow_views.log) \
	$(call lane_boundary_run,fast,min,flat,$(LANE_BOUNDARY)/hold_fast_flat.log) \
	$(call lane_boundary_run,fast,min,views,$(LANE_BOUNDARY)/hold_fast_views.log) \
	exit $$status

# FAILING INPUTS
# $(call lane_boundary_fails,CASE,MODE,SETTINGS,PATTERN) passes only when the
# session at the slow corner fails and its log holds the pattern.
lane_boundary_fails = log=$(LANE_BOUNDARY)/bad/$(1).log; \
  if env $(call lane_boundary_env,slow,max,$(2)) $(3) $(PNR) $(LANE_BOUNDARY_SCRIPT) > $$log 2>&1; then \
    echo "lane boundary: $(1) passed"; exit 1; fi; \
  echo "$(1): $$(grep -Em1 '^lane boundary: FAIL' $$log)"; \
  grep -Eq '$(4)' $$log || { echo "lane boundary: no '$(4)' in $(1).log"; tail -20 $$log; exit 1; }

LANE_BOUNDARY_NO_LANE := u_lane0 u_lane1 u_lane2 u_lane4
lane-boundary-bad:
	@mkdir -p $(LANE_BOUNDARY)/bad
	$(call lane_boundary_fails,views_absent_lib,views,VIEW_LIB=$(LANE_BOUNDARY)/bad/absent.lib,^lane boundary: FAIL at slow. cannot read .*absent\.lib$$)
	$(call lane_boundary_fails,views_lib_alone,flat,VIEW_LIB=$(LANE)/eq_lane_slow.lib,^lane boundary: FAIL at slow. VIEW_LEF and VIEW_LIB are given together)
	$(call lane_boundary_fails,flat_absent_spef,flat,TOP_SPEF=$(LANE_BOUNDARY)/bad/absent.spef,^lane boundary: FAIL at slow. cannot read .*absent\.spef$$)
	$(call lane_boundary_fails,flat_no_lane,flat,LANE_INSTANCES="$(LANE_BOUNDARY_NO_LANE)",^lane boundary: FAIL at slow. no lane instance u_lane4$$)
	$(call lane_boundary_fails,views_no_lane,views,LANE_INSTANCES="$(LANE_BOUNDARY_NO_LANE)",^lane boundary: FAIL at slow. no lane instance u_lane4$$)
	$(call lane_boundary_fails,flat_lane_as_top,flat,TOP_NETLIST=$(FLAT_LANE_NETLIST),^lane boundary: FAIL at slow. read_verilog )
	$(call lane_boundary_fails,views_lane_as_top,views,TOP_NETLIST=$(FLAT_LANE_NETLIST),^lane boundary: FAIL at slow. link_design )

# LANE INPUT ARRIVALS
# The earliest arrival of the crossbar data at each lane, at the fast corner,
# from which the lane's minimum input delays are set.
.PHONY: lane-inputs lane-inputs-bad
LANE_INPUT_BUSES := in_valid in_mod in_y0 in_y1 in_h0 in_h1 in_sigma2
LANE_INPUTS_RESULTS = grep -E '^(lane clock|lane inputs|lane inputs at [a-z]+):'

lane-inputs:
	@mkdir -p $(LANE_BOUNDARY)
	env $(call flat_env,fast) CHECK="lane inputs" LANE_INPUT_BUSES="$(LANE_INPUT_BUSES)" \
	  $(PNR) scripts/flat_timing/lane_inputs.tcl > $(LANE_BOUNDARY)/inputs_fast.log 2>&1; status=$$?; \
	  $(LANE_INPUTS_RESULTS) $(LANE_BOUNDARY)/inputs_fast.log || tail -20 $(LANE_BOUNDARY)/inputs_fast.log; exit $$status

lane-inputs-bad:
	@mkdir -p $(LANE_BOUNDARY)/bad
	if env $(call flat_env,fast) CHECK="lane inputs" LANE_INPUT_BUSES="in_y0 in_absent" \
	  $(PNR) scripts/flat_timing/lane_inputs.tcl > $(LANE_BOUNDARY)/bad/inputs_absent.log 2>&1; then \
	  echo "lane inputs: an absent bus passed"; exit 1; fi
	grep -q '^lane inputs: FAIL at fast, no lane input in_absent$$' $(LANE_BOUNDARY)/bad/inputs_absent.log
	@echo "lane inputs: an absent bus fails"
