.PHONY: rules-report lane-rules-report demod-rules-report rules-report-bad

OWN_CHECKS := $(BUILD)/own_checks
FINAL_STAGE ?= 9_final

# RULES REPORT
RULES_STAGE ?= $(FINAL_STAGE)
RULES := $(OWN_CHECKS)/rules
RULES_SCRIPT := scripts/rules_report/rules_report.tcl
RULES_CASES := tests/cases/rules
RULES_RESULTS = grep -E '^(clock layers|reserved tracks|padding|rules report):'
LANE_RULES_ENV = MACRO_LEFS="$(SRAM)" MACRO_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib" SDC=$(LANE_SDC)
DEMOD_RULES_ENV = MACRO_LEFS="$(SRAM) $(LANE)/eq_lane.lef" \
  MACRO_LIBS="$(SRAM_LIB)_slow_1p08V_125C.lib $(LANE)/eq_lane_slow.lib" SDC=$(DEMOD_SDC)

lane-rules-report: $(LANE)/$(RULES_STAGE).odb
	@mkdir -p $(RULES)
	env $(LANE_RULES_ENV) LAYOUT=$< REPORT=$(RULES)/lane.rpt \
	  $(PNR) $(RULES_SCRIPT) > $(RULES)/lane.log 2>&1; status=$$?; \
	  $(RULES_RESULTS) $(RULES)/lane.log || tail -20 $(RULES)/lane.log; exit $$status

demod-rules-report: $(DEMOD)/$(RULES_STAGE).odb
	@mkdir -p $(RULES)
	env $(DEMOD_RULES_ENV) LAYOUT=$< REPORT=$(RULES)/demod.rpt \
	  $(PNR) $(RULES_SCRIPT) > $(RULES)/demod.log 2>&1; status=$$?; \
	  $(RULES_RESULTS) $(RULES)/demod.log || tail -20 $(RULES)/demod.log; exit $$status

rules-report:
	status=0; \
	$(MAKE) --no-print-directory lane-rules-report || status=1; \
	$(MAKE) --no-print-directory demod-rules-report || status=1; \
	exit $$status

# Each bad case must fail on its own rule alone, and the clean case must pass.
RULES_CASE_ENV = MACRO_LEFS= MACRO_LIBS= SDC=$(RULES_CASES)/rules.sdc
RULES_BAD_CASES = clock_below_metal4:clock_layers padding:padding reserved_track:reserved_tracks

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
