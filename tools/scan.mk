# SCAN SHIFT CHECK
# Netlists are written from each level's stitched database and simulated
# without timing on the kit's cell models, so the check sees connectivity
# and clocking, not hold. Hold in the shift mode belongs to timing sign-off.
SCAN_STAGE ?= 5_place
SCAN := $(BUILD)/scan_shift
SCAN_CELLS := $(CELLS)/verilog/sg13g2_udp.v $(CELLS)/verilog/sg13g2_stdcell.v
SCAN_MACROS := $(PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SCAN_BENCH := scripts/scan_shift/scan_shift_check.sv
SCAN_SIM = $(SIMULATE) -nospecify --timescale 1ns/1ps --seed 1
SCAN_RESULTS = grep -E '^(chain |scan shift|[0-9]+ passed|ERROR)'
SCAN_CUT_CHAIN ?= 3
SCAN_CUT_FLOP ?= 50

.PHONY: scan-shift lane-scan-shift demod-scan-shift lane-scan-shift-cut

$(SCAN)/lane.v: $(LANE)/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	env DB=$< NETLIST=$@ $(PNR) scripts/scan_shift/netlist.tcl > $(SCAN)/lane_netlist.log 2>&1 || { tail -20 $(SCAN)/lane_netlist.log; exit 1; }

$(SCAN)/demod.v: $(DEMOD)/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	env DB=$< NETLIST=$@ $(PNR) scripts/scan_shift/netlist.tcl > $(SCAN)/demod_netlist.log 2>&1 || { tail -20 $(SCAN)/demod_netlist.log; exit 1; }

lane-scan-shift: $(SCAN)/lane.v
	$(SCAN_SIM) --top lane_shift_tb $(SCAN_CELLS) $< $(SCAN_BENCH) scripts/scan_shift/lane_shift_tb.sv \
	  +chains=$(LANE)/scan_chains.txt > $(SCAN)/lane.log 2>&1; status=$$?; \
	  $(SCAN_RESULTS) $(SCAN)/lane.log || tail -20 $(SCAN)/lane.log; exit $$status

demod-scan-shift: $(SCAN)/demod.v $(SCAN)/lane.v
	$(SCAN_SIM) --top demod_shift_tb $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN)/lane.v $(SCAN)/demod.v \
	  $(SCAN_BENCH) scripts/scan_shift/demod_shift_tb.sv \
	  +chains=$(DEMOD)/scan_chains.txt +lane_chains=$(LANE)/scan_chains.txt > $(SCAN)/demod.log 2>&1; status=$$?; \
	  $(SCAN_RESULTS) $(SCAN)/demod.log || tail -20 $(SCAN)/demod.log; exit $$status

scan-shift: lane-scan-shift demod-scan-shift

# The check must fail on a lane netlist with one chain cut, and on that chain alone.
lane-scan-shift-cut: $(SCAN)/lane.v
	tclsh scripts/scan_shift/cut_chain.tcl $< $(LANE)/scan_chains.txt $(SCAN_CUT_CHAIN) $(SCAN_CUT_FLOP) $(SCAN)/lane_cut.v
	if $(SCAN_SIM) --top lane_shift_tb $(SCAN_CELLS) $(SCAN)/lane_cut.v $(SCAN_BENCH) scripts/scan_shift/lane_shift_tb.sv \
	  +chains=$(LANE)/scan_chains.txt > $(SCAN)/lane_cut.log 2>&1; then \
	  echo "scan shift: the cut chain passed"; exit 1; fi
	$(SCAN_RESULTS) $(SCAN)/lane_cut.log
	test $$(grep -c '^chain .*FAIL' $(SCAN)/lane_cut.log) -eq 1
	grep -q '^chain *$(SCAN_CUT_CHAIN): .*FAIL' $(SCAN)/lane_cut.log
