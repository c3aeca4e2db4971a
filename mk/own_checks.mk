.PHONY: rules-report lane-rules-report demod-rules-report rules-report-bad

OWN_CHECKS := $(BUILD)/own_checks
FINAL_STAGE ?= 9_final

# RULES REPORT
# The checks read the layouts as they stand and build nothing, so a missing
# layout fails them. make signoff builds the layouts first.
RULES_STAGE ?= $(FINAL_STAGE)
RULES := $(OWN_CHECKS)/rules
RULES_SCRIPT := scripts/rules_report/rules_report.tcl
RULES_CASES := tests/cases/rules
RULES_RESULTS = grep -E '^(clock layers|reserved tracks|padding|ties|rules report):'
LANE_RULES_ENV = MACRO_LEFS="$(SRAM)" MACRO_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib" SDC=$(LANE_SDC)
DEMOD_RULES_ENV = MACRO_LEFS="$(SRAM) $(LANE)/eq_lane.lef" \
  MACRO_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib $(LANE)/eq_lane_slow.lib" SDC=$(DEMOD_SDC)

lane-rules-report:
	@mkdir -p $(RULES)
	env $(LANE_RULES_ENV) LAYOUT=$(LANE)/$(RULES_STAGE).odb REPORT=$(RULES)/lane.rpt \
	  $(PNR) $(RULES_SCRIPT) > $(RULES)/lane.log 2>&1; status=$$?; \
	  $(RULES_RESULTS) $(RULES)/lane.log || tail -20 $(RULES)/lane.log; exit $$status

demod-rules-report:
	@mkdir -p $(RULES)
	env $(DEMOD_RULES_ENV) LAYOUT=$(DEMOD)/$(RULES_STAGE).odb REPORT=$(RULES)/demod.rpt \
	  $(PNR) $(RULES_SCRIPT) > $(RULES)/demod.log 2>&1; status=$$?; \
	  $(RULES_RESULTS) $(RULES)/demod.log || tail -20 $(RULES)/demod.log; exit $$status

rules-report:
	status=0; \
	$(MAKE) --no-print-directory lane-rules-report || status=1; \
	$(MAKE) --no-print-directory demod-rules-report || status=1; \
	exit $$status

# Each bad case must fail on its own rule alone, and the clean case must pass.
# The three tie cases must fail for the pin count, the wire length and the
# rows of the tie's loads. A DEF with an unknown master must stop the report at
# its reader.
RULES_CASE_ENV = MACRO_LEFS= MACRO_LIBS= SDC=$(RULES_CASES)/rules.sdc
RULES_BAD_CASES = clock_below_metal4:clock_layers padding:padding reserved_track:reserved_tracks tie_pins:ties tie_wire:ties tie_rows:ties

rules-report-bad:
	@mkdir -p $(RULES)
	env $(RULES_CASE_ENV) LAYOUT=$(RULES_CASES)/clean.def REPORT=$(RULES)/clean.rpt \
	  $(PNR) $(RULES_SCRIPT) > $(RULES)/clean.log 2>&1 || { tail -20 $(RULES)/clean.log; exit 1; }
	$(RULES_RESULTS) $(RULES)/clean.log
	for case in $(RULES_BAD_CASES); do \
	  name=$${case%%:*}; rule=$$(echo $${case#*:} | tr _ ' '); \
	  if env $(RULES_CASE_ENV) LAYOUT=$(RULES_CASES)/$$name.def REPORT=$(RULES)/$$name.rpt \
	    $(PNR) $(RULES_SCRIPT) > $(RULES)/$$name.log 2>&1; then \
	    echo "rules report: $$name.def passed"; exit 1; fi; \
	  $(RULES_RESULTS) $(RULES)/$$name.log; \
	  grep -q "^$$rule: FAIL" $(RULES)/$$name.log || { echo "rules report: $$name.def did not fail on $$rule"; exit 1; }; \
	  grep -q "^rules report: FAIL ($$rule) " $(RULES)/$$name.log || { echo "rules report: $$name.def failed on more than $$rule"; exit 1; }; \
	done
	grep '^  tie tie_hi_0 sg13g2_tiehi: 49 pins, .*at fault: pins$$' $(RULES)/tie_pins.log
	grep '^  tie tie_lo_0 sg13g2_tielo: 3 pins, .*at fault: wire$$' $(RULES)/tie_wire.log
	grep '^  tie tie_lo_0 sg13g2_tielo: 5 pins, .*rows at 0.000 um, rows at 26.460 um, at fault: loads$$' $(RULES)/tie_rows.log
	sed '0,/ sg13g2_buf_4 /s// sg13g2_no_such_cell /' $(RULES_CASES)/clean.def > $(RULES)/unknown_master.def
	if env $(RULES_CASE_ENV) LAYOUT=$(RULES)/unknown_master.def REPORT=$(RULES)/unknown_master.rpt \
	  $(PNR) $(RULES_SCRIPT) > $(RULES)/unknown_master.log 2>&1; then \
	  echo "rules report: a DEF with an unknown master passed"; exit 1; fi
	grep '^rules report: read_def .*unknown library cell' $(RULES)/unknown_master.log

# FLAT TIMING AND CLOCK TREE
# Both levels' final netlists are linked under the top, each lane instance
# takes the lane's SPEF, and the top's SDC is read in the functional mode.
# The parasitics come from sign-off's extraction by default. The flow's own
# SPEF serves with FLAT_PARASITICS=flow, and placed databases with estimated
# wires with FLAT_PARASITICS=placed, which is for development only.
.PHONY: flat-timing clock-check flat-placed-parasitics flat-timing-bad clock-check-bad

FLAT := $(OWN_CHECKS)/flat_timing
FLAT_PARASITICS ?= signoff
FLAT_SDC ?= $(DEMOD_SDC)
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_UNANNOTATED_MAX ?= 10
FLAT_PLACED_STAGE ?= 5_place
FLAT_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM)
FLAT_slow_LIBS = $(SLOW_LIB) $(SRAM_LIB)_slow_1p08V_125C.lib
FLAT_fast_LIBS = $(FAST_LIB) $(SRAM_LIB)_fast_1p32V_m55C.lib
FLAT_slow_NAME := slow_1p08V_125C
FLAT_fast_NAME := fast_1p32V_m40C
# Release 1.2 holds the insertion delay 0.25 ns inside the specification's
# 5.1 ns. The SRAM lead is scheduled at 1.6 ns within 0.1 ns on the mean,
# and every SRAM pin's lead must lie within the bounds that the plan derives
# from input hold and setup ("Timing budgets").
CLOCK_MAX_LATENCY ?= 4.85
CLOCK_MAX_SKEW ?= 0.7
CLOCK_MEMORY_LEAD ?= 1.6 0.1 1.37 3.6
CLOCK_BANK_REGISTERS := u_bank_array.*

ifeq ($(FLAT_PARASITICS),signoff)
FLAT_LANE_NETLIST ?= $(BUILD)/signoff/lane/layout/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/demod/layout/final.v
flat_spef = $(BUILD)/signoff/$(1)/parasitics/$(FLAT_$(2)_NAME).spef
FLAT_CLOCK_TREE := 1
else ifeq ($(FLAT_PARASITICS),flow)
FLAT_LANE_NETLIST ?= $(LANE)/$(FINAL_STAGE).v
FLAT_TOP_NETLIST ?= $(DEMOD)/$(FINAL_STAGE).v
flat_spef = $(if $(filter lane,$(1)),$(LANE),$(DEMOD))/$(FINAL_STAGE).spef
FLAT_CLOCK_TREE := 1
else ifeq ($(FLAT_PARASITICS),placed)
FLAT_LANE_NETLIST ?= $(FLAT)/placed/lane.v
FLAT_TOP_NETLIST ?= $(FLAT)/placed/demod.v
flat_spef = $(FLAT)/placed/$(1).spef
FLAT_CLOCK_TREE := 0
flat-timing clock-check flat-timing-bad clock-check-bad: flat-placed-parasitics
else
$(error FLAT_PARASITICS is signoff, flow or placed, not $(FLAT_PARASITICS))
endif
FLAT_LANE_SPEF = $(call flat_spef,lane,$(1))
FLAT_TOP_SPEF = $(call flat_spef,demod,$(1))

# $(call flat_env,CORNER)
flat_env = CORNER=$(1) LEFS="$(FLAT_LEFS)" LIBS="$(FLAT_$(1)_LIBS)" TOP=nutria_demod LANE_INSTANCES="$(FLAT_LANES)" \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  LANE_SPEF=$(call FLAT_LANE_SPEF,$(1)) TOP_SPEF=$(call FLAT_TOP_SPEF,$(1)) SDC=$(FLAT_SDC) \
  CLOCK_TREE=$(FLAT_CLOCK_TREE) UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)
CLOCK_ENV = CHECK="clock tree" CLOCK=clk BANK_REGISTERS='$(CLOCK_BANK_REGISTERS)' \
  MAX_LATENCY=$(CLOCK_MAX_LATENCY) MAX_SKEW=$(CLOCK_MAX_SKEW) MEMORY_LEAD='$(CLOCK_MEMORY_LEAD)'
FLAT_RESULTS = grep -E '^(parasitics|clock gates at [a-z]+|(setup|hold) at [a-z]+|registers|insertion delay|earliest register|skew|bank registers|memory clock pins|memory clock offset|memory clock lead|flat timing|clock tree):'

flat-placed-parasitics:
	@mkdir -p $(FLAT)/placed
	env DB=$(LANE)/$(FLAT_PLACED_STAGE).odb MACRO_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib" SDC=$(LANE_SDC) \
	  SPEF=$(FLAT)/placed/lane.spef NETLIST=$(FLAT)/placed/lane.v \
	  $(PNR) scripts/flat_timing/estimate.tcl > $(FLAT)/placed/lane.log 2>&1 || { tail -20 $(FLAT)/placed/lane.log; exit 1; }
	env DB=$(DEMOD)/$(FLAT_PLACED_STAGE).odb MACRO_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib $(LANE)/eq_lane_slow.lib" \
	  SDC=$(DEMOD_SDC) SPEF=$(FLAT)/placed/demod.spef NETLIST=$(FLAT)/placed/demod.v \
	  $(PNR) scripts/flat_timing/estimate.tcl > $(FLAT)/placed/demod.log 2>&1 || { tail -20 $(FLAT)/placed/demod.log; exit 1; }

# $(call flat_run,SCRIPT,CORNER,LOG,SETTINGS) runs one session and keeps its status.
flat_run = env $(call flat_env,$(2)) $(4) $(PNR) scripts/flat_timing/$(1).tcl > $(3) 2>&1 || status=1; \
  $(FLAT_RESULTS) $(3) || tail -20 $(3);

# Setup at the slow corner and hold at the fast one; both run, whatever the first gives.
flat-timing:
	@mkdir -p $(FLAT)
	status=0; \
	$(call flat_run,flat_timing,slow,$(FLAT)/setup_slow.log,CHECK="flat timing" SIDE=max) \
	$(call flat_run,flat_timing,fast,$(FLAT)/hold_fast.log,CHECK="flat timing" SIDE=min) \
	exit $$status

clock-check:
	@mkdir -p $(FLAT)
	status=0; \
	$(call flat_run,clock_tree,slow,$(FLAT)/clock_slow.log,$(CLOCK_ENV)) \
	$(call flat_run,clock_tree,fast,$(FLAT)/clock_fast.log,$(CLOCK_ENV)) \
	exit $$status

# FAILING INPUTS
# $(call flat_fails,SCRIPT,CORNER,LOG,SETTINGS,PATTERN) passes only when the
# session fails and its log holds the pattern.
flat_fails = if env $(call flat_env,$(2)) $(4) $(PNR) scripts/flat_timing/$(1).tcl > $(3) 2>&1; then \
  echo "$(1): $(notdir $(3)) passed"; exit 1; fi; \
  $(FLAT_RESULTS) $(3); \
  grep -Eq '$(5)' $(3) || { echo "$(1): no '$(5)' in $(notdir $(3))"; tail -20 $(3); exit 1; }

FLAT_CUT_PERIOD ?= 4.0
flat-timing-bad:
	@mkdir -p $(FLAT)/bad
	sed 's/^create_clock -name clk -period [0-9.]*/create_clock -name clk -period $(FLAT_CUT_PERIOD)/' $(FLAT_SDC) > $(FLAT)/bad/cut_period.sdc
	$(call flat_fails,flat_timing,slow,$(FLAT)/bad/cut_period.log,CHECK="flat timing" SIDE=max SDC=$(FLAT)/bad/cut_period.sdc,^flat timing: FAIL at slow.* setup slack -)
	$(call flat_fails,flat_timing,slow,$(FLAT)/bad/no_lane_spef.log,CHECK="flat timing" SIDE=max LANE_SPEF=$(FLAT)/bad/absent.spef,^flat timing: FAIL at slow. cannot read .*absent.spef)
	$(call flat_fails,flat_timing,slow,$(FLAT)/bad/top_spef_in_lanes.log,CHECK="flat timing" SIDE=max LANE_SPEF=$(call FLAT_TOP_SPEF,slow),^flat timing: FAIL at slow. read_spef )

# A lane netlist with its ports alone must stop the check at the link, and
# a latency limit or an SRAM lead bound that the layout cannot meet must fail
# it.
clock-check-bad:
	@mkdir -p $(FLAT)/bad
	awk '/^module /{header=1} header{print} header && /\);/{header=0; ports=1; next} ports && /^ *(input|output|inout) /{print} \
	  END{print "endmodule"}' $(FLAT_LANE_NETLIST) > $(FLAT)/bad/lane_ports.v
	$(call flat_fails,clock_tree,slow,$(FLAT)/bad/no_lane_netlist.log,$(CLOCK_ENV) LANE_NETLIST=$(FLAT)/bad/absent.v,^clock tree: FAIL at slow. cannot read .*absent.v)
	$(call flat_fails,clock_tree,slow,$(FLAT)/bad/lane_ports.log,$(CLOCK_ENV) LANE_NETLIST=$(FLAT)/bad/lane_ports.v,^clock tree: FAIL at slow. link_design )
	$(call flat_fails,clock_tree,slow,$(FLAT)/bad/latency.log,$(CLOCK_ENV) MAX_LATENCY=1.0,^clock tree: FAIL at slow. insertion delay )
	$(call flat_fails,clock_tree,slow,$(FLAT)/bad/memory_lead.log,$(CLOCK_ENV) MEMORY_LEAD='1.6 0.1 1.9 3.6',^clock tree: FAIL at slow. memory clock lead .* by pin)

# SIGN-OFF
# Both levels are built through the final stage, sign-off runs whole on each,
# one after the other, and then every check of the project's own. Each step
# runs whatever the steps before it gave, and the summary lists them all.
.PHONY: signoff signoff-lane signoff-demod signoff-floorplan

SIGNOFF_LOGS := $(OWN_CHECKS)/signoff
# SIGNOFF_RUN_ARGS=--record renews runs/signoff.csv from the whole runs.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_STEPS := lane-final demod-final signoff-lane signoff-demod scan-shift reset-xcheck reset-xcheck-netlist \
  flat-timing clock-check rules-report signoff-floorplan gating-test
SIGNOFF_SETTINGS = SCAN_STAGE=$(FINAL_STAGE) RESET_XCHECK_NETLISTS="$(LANE)/$(FINAL_STAGE).v $(DEMOD)/$(FINAL_STAGE).v"
SIGNOFF_RESULTS = grep -E '^(SIGNOFF [A-Z]+|[a-z ]+: (PASS|FAIL|NOT JUDGED)|chain .*FAIL|scan shift|reset xcheck|[0-9]+ floorplan faults|floorplan of)'
FLOORPLAN_CHECK_STAGE ?= $(FINAL_STAGE)

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(SIGNOFF_SETTINGS) $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(SIGNOFF_LOGS)/steps.txt; \
	  echo "=== $$step: $$result"; \
	done
	@echo
	@printf '%-22s %-6s %s\n' step result seconds
	@while read step result seconds; do \
	  printf '%-22s %-6s %s\n' $$step $$result $$seconds; \
	  $(SIGNOFF_RESULTS) $(SIGNOFF_LOGS)/$$step.log | head -12 | sed 's/^/    /'; \
	done < $(SIGNOFF_LOGS)/steps.txt
	@failed=$$(grep -c ' FAIL ' $(SIGNOFF_LOGS)/steps.txt); \
	  echo "$$(( $(words $(SIGNOFF_STEPS)) - failed )) steps passed, $$failed failed"; test $$failed -eq 0

# $(call signoff_passed,LOG) prints the verdict line and fails unless it
# is SIGNOFF PASS. SIGNOFF OPEN also exits 0.
signoff_passed = verdict=$$(tail -n 1 $(1)); echo "$$verdict"; case "$$verdict" in "SIGNOFF PASS "*) ;; *) false ;; esac

signoff-lane:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/lane.toml $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOGS)/signoff_lane_run.log 2>&1; \
	  $(call signoff_passed,$(SIGNOFF_LOGS)/signoff_lane_run.log)

signoff-demod:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/demod.toml $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOGS)/signoff_demod_run.log 2>&1; \
	  $(call signoff_passed,$(SIGNOFF_LOGS)/signoff_demod_run.log)

# IDLE POWER
# The idle configurations differ from the release ones only in the power
# window, the idle tail of the workload run, and the top's names the lane's
# idle run. They follow the ordinary runs, whose layouts they judge.
.PHONY: signoff-idle
signoff-idle:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	for level in lane_idle demod_idle; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOGS)/signoff_$${level}_run.log 2>&1; \
	  ( $(call signoff_passed,$(SIGNOFF_LOGS)/signoff_$${level}_run.log) ) || status=1; \
	done; \
	exit $$status

# Utilization and channel widths are judged on the final layouts. The rows
# are sized for the utilization after the clock tree and repair, so the
# placed top lies below it (48.9% against 53% in the top's placed layout).
# The spares are judged against the list that each level's place stage wrote.
signoff-floorplan:
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	env $(LANE_ENV) DEF=$(LANE)/$(FLOORPLAN_CHECK_STAGE).def SPARE_LIST=$(LANE)/spares.txt $(PNR) scripts/check_floorplan.tcl \
	  > $(SIGNOFF_LOGS)/floorplan_lane.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_LOGS)/floorplan_lane.log; \
	env $(DEMOD_ENV) DEF=$(DEMOD)/$(FLOORPLAN_CHECK_STAGE).def SPARE_LIST=$(DEMOD)/spares.txt $(PNR) scripts/check_floorplan.tcl \
	  > $(SIGNOFF_LOGS)/floorplan_demod.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_LOGS)/floorplan_demod.log; \
	exit $$status

# IDLE GATE CHECK
# The top-level testbench runs inside tests/gating/tb_gating.sv, which
# watches the idle gate: closed in the idle tail of every run, closed while a
# set waits for room in the queue (gating_sets), and met at each cycle of its
# closing by the bursts of the gating run.
.PHONY: gating-test gating-test-bad

GATING := $(OWN_CHECKS)/gating
GATING_RUNS := workload gating_sets gating
GATING_MODELS = $(CELLS)/verilog/sg13g2_udp.v $(CELLS)/verilog/sg13g2_stdcell.v \
  $(PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
GATING_RESULTS = grep -E '^(gating |BENCH FAIL)'

# $(call gating_run,CASE,LOG,PLUSARGS)
gating_run = $(GATING_SIM) -f tests/gating/files.f $(GATING_MODELS) +test=$(1) $(3) > $(2) 2>&1

gating-test:
	@mkdir -p $(GATING)
	status=0; \
	for run in $(GATING_RUNS); do \
	  $(call gating_run,$$run,$(GATING)/$$run.log) || status=1; \
	  $(GATING_RESULTS) $(GATING)/$$run.log || tail -20 $(GATING)/$$run.log; \
	  grep -q "^gating $$run: PASS" $(GATING)/$$run.log || status=1; \
	done; \
	exit $$status

# $(call gating_fails,CASE,FAULT,PATTERN) passes only when the fault was
# applied, the run fails and its log holds the pattern.
gating_fails = $(call gating_run,$(1),$(GATING)/bad/$(1)_$(2).log,+fault=$(2)); \
  $(GATING_RESULTS) $(GATING)/bad/$(1)_$(2).log; \
  grep -q '^gating check fault: PASS' $(GATING)/bad/$(1)_$(2).log || { echo "gating: $(2) never applied in $(1)"; exit 1; }; \
  if grep -q '^gating $(1): PASS' $(GATING)/bad/$(1)_$(2).log; then echo "gating: $(1) passed with $(2)"; exit 1; fi; \
  grep -Eq '$(3)' $(GATING)/bad/$(1)_$(2).log || { echo "gating: no '$(3)' in $(1) with $(2)"; exit 1; }

# A gate held open must fail the idle checks. A waiting last beat taken twice
# because the core missed an edge, and a waiting beat withdrawn for a cycle,
# must fail the testbench's own LLR checks.
gating-test-bad:
	@mkdir -p $(GATING)/bad
	$(call gating_fails,workload,gate_open,^gating check idle tail: FAIL)
	$(call gating_fails,gating_sets,gate_open,^gating check waiting set: FAIL)
	$(call gating_fails,gating,duplicate,^BENCH FAIL .*beat 0: first 0 last 1)
	$(call gating_fails,gating,withdraw,^BENCH FAIL .*withdrawn or changed while llr_ready was low)

# LANE COMBINING
# The combining stage forms each conjugate product with three multipliers.
# Its bench compares it with the four products written out, for every input
# at the edges of its range and for random inputs. A copy with one sign of
# the shared terms turned must fail.
.PHONY: lane-combine-test lane-combine-test-bad
COMBINE := $(OWN_CHECKS)/combine

lane-combine-test:
	@mkdir -p $(COMBINE)
	$(COMBINE_SIM) -f tests/lane/combine.f > $(COMBINE)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL):' $(COMBINE)/run.log || tail -20 $(COMBINE)/run.log; exit $$status

lane-combine-test-bad:
	@mkdir -p $(COMBINE)/bad
	sed 's/assign y0_diff = y0_im - y0_re;/assign y0_diff = y0_re - y0_im;/' rtl/lane/lane_combine.sv > $(COMBINE)/bad/lane_combine.sv
	! cmp -s rtl/lane/lane_combine.sv $(COMBINE)/bad/lane_combine.sv
	sed 's|^rtl/lane/lane_combine.sv$$|$(COMBINE)/bad/lane_combine.sv|' tests/lane/combine.f > $(COMBINE)/bad/combine.f
	if $(COMBINE_SIM) -f $(COMBINE)/bad/combine.f > $(COMBINE)/bad/run.log 2>&1; then \
	  echo "lane combine: the turned sign passed"; exit 1; fi
	grep -E '^FAIL: [1-9][0-9]* mismatches in [0-9]+ checks' $(COMBINE)/bad/run.log

# $(call bench_passed,LOG,SUMMARY,VERDICT), after a simulation whose exit
# status is in status, prints the summary lines (or the log's tail) and
# fails unless the run exited 0 and printed the verdict line.
bench_passed = grep -E '$(2)' $(1) || tail -20 $(1); test $$status -eq 0 && grep -qx '$(3)' $(1)

# CONTROL UNIT
# The control bench drives fft_in, param_ctl, ahb_regs and reset_sync alone.
# Each failed check prints an ERROR line, and the run ends with one verdict.
.PHONY: control-test
CONTROL := $(OWN_CHECKS)/control

control-test:
	@mkdir -p $(CONTROL)
	$(CONTROL_SIM) -f tests/control/files.f > $(CONTROL)/run.log 2>&1; status=$$?; \
	  $(call bench_passed,$(CONTROL)/run.log,^(ERROR|CONTROL BENCH (PASS|FAIL)),CONTROL BENCH PASS)

# BINDING ORDER
# Sign-off's bench takes at most 12 runs, so this case of the top-level
# testbench runs here, with the kit's models as in the idle gate check.
.PHONY: binding-test
BINDING := $(OWN_CHECKS)/binding

binding-test:
	@mkdir -p $(BINDING)
	$(BENCH_SIM) -f rtl/files.f tb/nutria_demod_tb.sv $(GATING_MODELS) +test=binding_order > $(BINDING)/run.log 2>&1; status=$$?; \
	  $(call bench_passed,$(BINDING)/run.log,^(bench: binding_order|BENCH (PASS|FAIL)),BENCH PASS)

# MUTANT PROBES
# Each survivor of the sign-off's mutant draw is applied by its script in
# tests/mutants to a copy of one RTL file, and an own bench must fail on the
# copy with the check given. The copies stand in copied file lists, so rtl/
# is never touched. MUTANT_APPLY=0 leaves the copies as they are, and every
# probe must then fail.
.PHONY: mutant-probes

MUTANTS := $(OWN_CHECKS)/mutants
MUTANT_NUMBERS ?= 16 24 31 90 94 95 107
MUTANT_APPLY ?= 1

# RTL file, bench and plusarg, then the line that the run must print
MUTANT_16 := rtl/lane/lane_recip.sv recip +vectors=tests/cases/lane/recip.hex
MUTANT_16_CHECK := FAIL: [0-9]+ mismatches in [0-9]+ denominators
MUTANT_24 := rtl/top/idle_ctl.sv gating +test=workload
MUTANT_24_CHECK := ^gating check close delay: FAIL
MUTANT_31 := rtl/lane/lane_scale.sv scale +random=1000
MUTANT_31_CHECK := normal_im of case [0-9]+: -262143, expected -262144
MUTANT_90 := rtl/top/param_queue.sv gating +test=workload
MUTANT_90_CHECK := ^gating check wake inputs: FAIL
MUTANT_94 := rtl/top/param_status.sv gating +test=gating
MUTANT_94_CHECK := ^gating check core reset: FAIL
MUTANT_95 := rtl/top/idle_ctl.sv gating +test=workload
MUTANT_95_CHECK := ^gating check idle tail: FAIL
MUTANT_107 := rtl/top/pilot_fetch.sv fetch
MUTANT_107_CHECK := ^FAIL: 1 fetch control registers not zero after reset

# bench file list, command and the line that ends a run that came through
MUTANT_recip_FILES := tests/lane/recip.f
MUTANT_recip_SIM = $(RECIP_SIM)
MUTANT_recip_END := (FAIL|PASS): [0-9]+
MUTANT_scale_FILES := tests/lane/scale.f
MUTANT_scale_SIM = $(SCALE_SIM)
MUTANT_scale_END := (FAIL: [0-9]+ mismatches in|PASS:) [0-9]+ checks
MUTANT_fetch_FILES := tests/pilot/fetch_reset.f
MUTANT_fetch_SIM = $(FETCH_SIM)
MUTANT_fetch_END := ^(PASS|FAIL):
MUTANT_gating_FILES := tests/gating/files.f
MUTANT_gating_SIM = $(MUTANT_GATING_SIM) $(GATING_MODELS)
MUTANT_gating_END := ^gating [a-z_]+: (PASS|FAIL)$$

# $(call mutant_probe,NUMBER) prints one line and fails unless the bench
# fails on the mutant with the check given.
mutant_file = $(word 1,$(MUTANT_$(1)))
mutant_bench = $(word 2,$(MUTANT_$(1)))
mutant_plusarg = $(word 3,$(MUTANT_$(1)))
mutant_probe = ( \
  folder=$(MUTANTS)/$(1); copy=$(MUTANTS)/$(1)/$(notdir $(call mutant_file,$(1))); log=$(MUTANTS)/$(1)/run.log; \
  test -n "$(call mutant_bench,$(1))" || { echo "mutant $(1): no probe for it"; exit 1; }; \
  rm -rf $$folder; mkdir -p $$folder; \
  if [ "$(MUTANT_APPLY)" = 1 ]; then \
    sed -f tests/mutants/$(1).sed $(call mutant_file,$(1)) > $$copy || { echo "mutant $(1): sed failed"; exit 1; }; \
    changed=$$(diff $(call mutant_file,$(1)) $$copy | grep -c '^<'); \
    test "$$changed" = 1 || { echo "mutant $(1): tests/mutants/$(1).sed changed $$changed lines of $(call mutant_file,$(1)), not one"; exit 1; }; \
  else \
    cp $(call mutant_file,$(1)) $$copy; \
  fi; \
  sed 's|^$(call mutant_file,$(1))$$|'$$copy'|' rtl/files.f > $$folder/files.f; \
  sed -e 's|^-f rtl/files.f$$|-f '$$folder'/files.f|' -e 's|^$(call mutant_file,$(1))$$|'$$copy'|' \
    $(MUTANT_$(call mutant_bench,$(1))_FILES) > $$folder/bench.f; \
  grep -qxF $$copy $$folder/bench.f || { grep -qxF -- "-f $$folder/files.f" $$folder/bench.f && grep -qxF $$copy $$folder/files.f; } \
    || { echo "mutant $(1): the $(call mutant_bench,$(1)) file list does not take $(call mutant_file,$(1))"; exit 1; }; \
  $(MUTANT_$(call mutant_bench,$(1))_SIM) -f $$folder/bench.f $(call mutant_plusarg,$(1)) > $$log 2>&1; \
  grep -Eq '$(MUTANT_$(call mutant_bench,$(1))_END)' $$log || { echo "mutant $(1): the $(call mutant_bench,$(1)) run did not come through"; tail -5 $$log; exit 1; }; \
  grep -Eq '$(MUTANT_$(1)_CHECK)' $$log || { echo "mutant $(1): not caught by $(call mutant_bench,$(1)) $(call mutant_plusarg,$(1)), no '$(MUTANT_$(1)_CHECK)' in $$log"; exit 1; }; \
  echo "mutant $(1): caught by $(call mutant_bench,$(1)) $(call mutant_plusarg,$(1)), $$(grep -Em1 '$(MUTANT_$(1)_CHECK)' $$log)" )

mutant-probes:
	@mkdir -p $(MUTANTS)
	@status=0; \
	$(foreach number,$(MUTANT_NUMBERS),$(call mutant_probe,$(number)) || status=1;) \
	exit $$status
