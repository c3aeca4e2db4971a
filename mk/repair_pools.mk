# REPAIR POOLS
# The repair cells of each level by cause, with the hold fixes by end timed
# at the fast corner, what the delay cells would save on them, and the nets
# that fanout repair served. The layouts are read as they stand.
.PHONY: repair-pools repair-pools-bad

REPAIR_POOLS = $(OWN_CHECKS)/repair_pools
POOLS_STAGE ?= $(FINAL_STAGE)
POOLS_RESULTS = grep '^repair pools:'
POOLS_DEMOD_LIBS = $(SRAM_LIB)_fast_1p32V_m55C.lib $(LANE)/eq_lane_fast.lib

repair-pools:
	@mkdir -p $(REPAIR_POOLS)
	status=0; \
	for level in lane demod; do \
	  if [ $$level = demod ]; then libs="$(POOLS_DEMOD_LIBS)"; else libs=; fi; \
	  env LAYOUT=$(BUILD)/$$level/$(POOLS_STAGE).odb MACRO_FAST_LIBS="$$libs" \
	    $(PNR) scripts/repair_pools.tcl > $(REPAIR_POOLS)/$$level.log 2>&1 || status=1; \
	  $(POOLS_RESULTS) $(REPAIR_POOLS)/$$level.log || tail -20 $(REPAIR_POOLS)/$$level.log; \
	done; \
	exit $$status

# FAILING INPUTS
# A copy of the lane in which one fanout buffer takes a name of no repair
# must fail, and so must a layout that is not there or is no database.
POOLS_BAD = $(REPAIR_POOLS)/bad
POOLS_ODD_NAME := odd_cell_1

repair-pools-bad:
	@mkdir -p $(POOLS_BAD)
	printf '%s\n' 'read_db $$::env(LAYOUT)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[regexp {^fanout[0-9]+$$} [$$inst getName]]} {' \
	  '    puts "renamed [$$inst getName] to $$::env(NAME)"' \
	  '    $$inst rename $$::env(NAME)' \
	  '    break' \
	  '  }' \
	  '}' \
	  'write_db $$::env(COPY)' > $(POOLS_BAD)/rename.tcl
	env LAYOUT=$(LANE)/$(POOLS_STAGE).odb NAME=$(POOLS_ODD_NAME) COPY=$(POOLS_BAD)/renamed.odb \
	  $(PNR) $(POOLS_BAD)/rename.tcl > $(POOLS_BAD)/rename.log 2>&1 || { tail -20 $(POOLS_BAD)/rename.log; exit 1; }
	grep '^renamed fanout[0-9]* to $(POOLS_ODD_NAME)$$' $(POOLS_BAD)/rename.log
	if env LAYOUT=$(POOLS_BAD)/renamed.odb MACRO_FAST_LIBS= $(PNR) scripts/repair_pools.tcl > $(POOLS_BAD)/renamed.log 2>&1; then \
	  echo "repair pools passed a cell of unknown cause"; exit 1; fi
	grep -E '^repair pools: FAIL, 1 cells of unknown cause, such as $(POOLS_ODD_NAME) sg13g2_buf_[0-9]+$$' $(POOLS_BAD)/renamed.log
	if env LAYOUT=$(POOLS_BAD)/absent.odb MACRO_FAST_LIBS= $(PNR) scripts/repair_pools.tcl > $(POOLS_BAD)/absent.log 2>&1; then \
	  echo "repair pools passed a missing layout"; exit 1; fi
	grep -E '^repair pools: FAIL, cannot read .*absent\.odb$$' $(POOLS_BAD)/absent.log
	echo "no database" > $(POOLS_BAD)/text.odb
	if env LAYOUT=$(POOLS_BAD)/text.odb MACRO_FAST_LIBS= $(PNR) scripts/repair_pools.tcl > $(POOLS_BAD)/text.log 2>&1; then \
	  echo "repair pools passed a layout that is no database"; exit 1; fi
	grep -E '^repair pools: FAIL, read_db .*text\.odb' $(POOLS_BAD)/text.log
