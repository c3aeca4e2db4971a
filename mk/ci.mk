include tools/equivalence.mk

# CONTINUOUS INTEGRATION
# Every part runs in a make call of its own, so that one failure stops nothing else, and leaves its result and
# time in build/ci. The function sign-off and the lane's layout go side by side.
CI := $(BUILD)/ci
comma := ,
CI_PARTS := ci-signoff-demod lane-place ci-signoff-lane lane-check-placed lane-check-placed-bad \
  lane-check-floorplan lane-check-floorplan-bad lane-equivalence lane-equivalence-broken \
  ci-early-lane demod-synth ci-early-demod lane-combine-test lane-combine-test-bad control-test binding-test
CI_RESULTS := $(CI_PARTS:%=$(CI)/%.result)
CI_TOOLS = $(firstword $(SYNTHESIS)) $(firstword $(PNR)) $(firstword $(SIMULATE)) $(firstword $(EQUIVALENCE)) \
  signoff

.PHONY: ci ci-tools ci-signoff-demod ci-signoff-lane ci-early-lane ci-early-demod \
  lane-check-placed lane-check-placed-bad lane-check-floorplan lane-check-floorplan-bad

ci: ci-tools
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@$(MAKE) --no-print-directory -j 2 $(CI_RESULTS)
	@echo
	@printf '%-28s %-6s %s\n' part result seconds
	@for part in $(CI_PARTS); do printf '%-28s %-6s %s\n' $$part $$(cat $(CI)/$$part.result); done
	@passed=$$(grep -l '^pass' $(CI)/*.result | wc -l); failed=$$(grep -L '^pass' $(CI)/*.result | wc -l); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-tools:
	@for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; done
	@test -d "$(PDK)" || { echo "ci: the kit is not in $(PDK)"; exit 1; }
	@test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" || { echo "ci: the flow scripts are not in $(FLOW_HOME)"; exit 1; }

$(CI)/%.result:
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $* > $(CI)/$*.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $@; \
	  echo "=== $* $$(cat $@) s"; tail -n 40 $(CI)/$*.log

# ORDER OF THE PARTS
$(CI)/lane-check-placed.result $(CI)/lane-check-placed-bad.result: $(CI)/lane-place.result
$(CI)/lane-check-floorplan.result $(CI)/lane-check-floorplan-bad.result: $(CI)/lane-place.result
$(CI)/lane-equivalence.result: $(CI)/lane-check-floorplan-bad.result
$(CI)/lane-equivalence-broken.result: $(CI)/lane-equivalence.result
$(CI)/ci-early-lane.result: $(CI)/lane-equivalence-broken.result
$(CI)/demod-synth.result: $(CI)/ci-early-lane.result
$(CI)/ci-early-demod.result: $(CI)/demod-synth.result

# SIGN-OFF
# A run passes on exit 0 with a verdict of PARTIAL or PASS. OPEN also exits 0, but leaves pending items.
SIGNOFF_RUN = signoff run -j $(THREADS)
signoff_verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PARTIAL|PASS) '

define signoff_part
@mkdir -p $(CI)/signoff
$(SIGNOFF_RUN) $(1) --out $(CI)/signoff/$(2) > $(CI)/signoff/$(2).txt 2>&1; status=$$?; \
  cat $(CI)/signoff/$(2).txt; test $$status -eq 0 && $(call signoff_verdict,$(CI)/signoff/$(2).txt)
endef

ci-signoff-demod:
	$(call signoff_part,signoff/demod.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,demod)

ci-signoff-lane:
	$(call signoff_part,signoff/lane.toml --only lock$(comma)design$(comma)bench$(comma)coverage,lane)

ci-early-lane: $(LANE)/5_place.odb
	$(call signoff_part,signoff/lane.toml --early $(LANE)/5_place.def,lane_early)

ci-early-demod: $(DEMOD)/synth.v
	$(call signoff_part,signoff/demod.toml --early $(DEMOD)/synth.v,demod_early)

# PLACED DESIGN CHECK
# Constraints of both modes, endpoints, macros and supplies of the globally placed lane.
LAYOUT_CHECKS := $(BUILD)/checks
PLACED_STAGE ?= 4_gpl
PLACED_DEF = $(LANE)/$(PLACED_STAGE).def
LANE_SDCS := constraints/lane_func.sdc constraints/lane_shift.sdc
LAYOUT_CHECK_RESULTS = grep -E '^(FAIL|checked|[0-9]+ (floorplan )?faults|[a-z -]+:|floorplan of)'

lane-check-placed: $(LANE)/$(PLACED_STAGE).odb
	@mkdir -p $(LAYOUT_CHECKS)/placed
	failed=0; \
	for sdc in $(LANE_SDCS); do \
	  log=$(LAYOUT_CHECKS)/placed/$$(basename $$sdc .sdc).log; \
	  env $(LANE_ENV) SDC=$$sdc DEF=$(PLACED_DEF) $(PNR) scripts/check_placed.tcl > $$log 2>&1 || failed=1; \
	  $(LAYOUT_CHECK_RESULTS) $$log || tail -20 $$log; \
	done; \
	exit $$failed

# The check must fail on each bad input with the message given: an output without a delay, a constraint on a
# port that the lane lacks, an SRAM left outside the core, and cells whose power pins the grid does not reach.
PLACED_BAD := $(LAYOUT_CHECKS)/placed_bad
SRAM_MASTER := $(basename $(notdir $(SRAM)))

# $(1) case, $(2) DEF, $(3) SDC, $(4) expected message
define expect_placed_fault
env $(LANE_ENV) SDC=$(3) DEF=$(2) $(PNR) scripts/check_placed.tcl > $(PLACED_BAD)/$(1).log 2>&1; \
  if [ $$? -eq 0 ]; then echo "check_placed passed the $(1) case"; exit 1; fi
@grep '^FAIL' $(PLACED_BAD)/$(1).log | head -5
@grep -Eq '$(4)' $(PLACED_BAD)/$(1).log || { echo "check_placed: no '$(4)' in the $(1) case"; tail -20 $(PLACED_BAD)/$(1).log; exit 1; }
endef

lane-check-placed-bad: $(LANE)/$(PLACED_STAGE).odb
	@mkdir -p $(PLACED_BAD)
	sed '/set_output_delay.*llr_outputs/d' $(LANE_SDC) > $(PLACED_BAD)/unconstrained.sdc
	sed '/^COMPONENTS/a\    - stray_sram $(SRAM_MASTER) + PLACED ( -1001 3 ) N ;' $(PLACED_DEF) > $(PLACED_BAD)/macro.def
	sed 's/( \* VDD ) //' $(PLACED_DEF) > $(PLACED_BAD)/supply.def
	$(call expect_placed_fault,unconstrained,$(PLACED_DEF),$(PLACED_BAD)/unconstrained.sdc,^FAIL .* leaves endpoints unconstrained)
	$(call expect_placed_fault,no_match,$(PLACED_DEF),tests/cases/checks/lane_no_match.sdc,^FAIL .*lane_no_match.sdc: .*in_gain)
	$(call expect_placed_fault,macro,$(PLACED_BAD)/macro.def,$(LANE_SDC),^FAIL macro stray_sram lies outside the core)
	$(call expect_placed_fault,supply,$(PLACED_BAD)/supply.def,$(LANE_SDC),^FAIL supply pin .*/VDD is not connected)

# FLOORPLAN CHECK
# Utilization, keep-outs, pin sides, scan chains, routing layers and spares of the lane after stitching. The
# spares are judged against the list that the place stage wrote.
FLOORPLAN_STAGE ?= 5_place
FLOORPLAN_DEF = $(LANE)/$(FLOORPLAN_STAGE).def
FLOORPLAN_BAD := $(LAYOUT_CHECKS)/floorplan_bad
LANE_SPARES = $(LANE)/spares.txt

lane-check-floorplan: $(LANE)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(LAYOUT_CHECKS)/floorplan
	env $(LANE_ENV) DEF=$(FLOORPLAN_DEF) SPARE_LIST=$(LANE_SPARES) $(PNR) scripts/check_floorplan.tcl \
	  > $(LAYOUT_CHECKS)/floorplan/lane.log 2>&1; status=$$?; \
	  $(LAYOUT_CHECK_RESULTS) $(LAYOUT_CHECKS)/floorplan/lane.log || tail -20 $(LAYOUT_CHECKS)/floorplan/lane.log; exit $$status

# The check must fail on a reserved Metal5 track whose blockage moved to Metal4, on a chain cut at its first
# scan input, on in_valid moved to the west edge, on a spare removed, moved by ten sites, resized or left
# free to move, on a missing spare list, and on a share counted against a netlist of synthesis cut to 5,000
# cells. Utilization and routing layers have no bad input.
# $(1) case, $(2) DEF, $(3) expected message, $(4) spare list, $(5) more settings
define expect_floorplan_fault
env $(LANE_ENV) DEF=$(2) SPARE_LIST=$(or $(4),$(LANE_SPARES)) $(5) $(PNR) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/$(1).log 2>&1; \
  if [ $$? -eq 0 ]; then echo "check_floorplan passed the $(1) case"; exit 1; fi
@grep '^FAIL' $(FLOORPLAN_BAD)/$(1).log | head -5
@grep -Eq '$(3)' $(FLOORPLAN_BAD)/$(1).log || { echo "check_floorplan: no '$(3)' in the $(1) case"; tail -20 $(FLOORPLAN_BAD)/$(1).log; exit 1; }
endef

lane-check-floorplan-bad: $(LANE)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(FLOORPLAN_BAD)
	sed '0,/LAYER Metal5 RECT/s//LAYER Metal4 RECT/' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/keep_out.def
	sed '0,/( [^ ()]* SCD ) /s///' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/chain.def
	sed '/^    - in_valid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N/+ FIXED ( 0 100000 ) E/' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/pin_side.def
	sed -e '/^    - spare_c0_nand2_0 /d' -e 's/( spare_c0_nand2_0 [A-Z0-9_]* ) //g' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/spare_removed.def
	awk '$$2 == "spare_c0_inv_0" && $$5 == "FIXED" { $$7 += 4800 } { print }' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/spare_moved.def
	sed '/^    - spare_c0_buf_0 /s/ sg13g2_buf_2 / sg13g2_buf_4 /' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/spare_resized.def
	sed '/^    - spare_c0_xor2_0 /s/ + FIXED / + PLACED /' $(FLOORPLAN_DEF) > $(FLOORPLAN_BAD)/spare_placed.def
	$(call expect_floorplan_fault,keep_out,$(FLOORPLAN_BAD)/keep_out.def,^FAIL 1 of [0-9]+ reserved Metal5 tracks have no blockage)
	$(call expect_floorplan_fault,chain,$(FLOORPLAN_BAD)/chain.def,^FAIL chain [0-9]+ ends at nothing after [0-9]+ flops)
	$(call expect_floorplan_fault,pin_side,$(FLOORPLAN_BAD)/pin_side.def,^FAIL in_valid is on the west side$(comma) not the south)
	$(call expect_floorplan_fault,spare_removed,$(FLOORPLAN_BAD)/spare_removed.def,^FAIL spare spare_c0_nand2_0 is missing)
	$(call expect_floorplan_fault,spare_moved,$(FLOORPLAN_BAD)/spare_moved.def,^FAIL spare spare_c0_inv_0 moved to )
	$(call expect_floorplan_fault,spare_resized,$(FLOORPLAN_BAD)/spare_resized.def,^FAIL spare spare_c0_buf_0 is sg13g2_buf_4$(comma) listed as sg13g2_buf_2)
	$(call expect_floorplan_fault,spare_placed,$(FLOORPLAN_BAD)/spare_placed.def,^FAIL spare spare_c0_xor2_0 is PLACED$(comma) not fixed)
	$(call expect_floorplan_fault,spare_list,$(FLOORPLAN_DEF),^FAIL spare list .*absent_spares.txt. is missing,$(FLOORPLAN_BAD)/absent_spares.txt)
	awk '/^ *sg13g2_/ { cells++ } cells <= 5000' $(LANE)/synth.v > $(FLOORPLAN_BAD)/cut_synth.v
	$(call expect_floorplan_fault,spare_share,$(FLOORPLAN_DEF),^FAIL spare share [0-9.]+% of the 5000 cells at synthesis$(comma) outside 1% to 2%,,SYNTH_NETLIST=$(FLOORPLAN_BAD)/cut_synth.v)
