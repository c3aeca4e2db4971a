# EQUIVALENCE CHECK
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real path of the
# folder with its inputs in in/.
EQUIV_STAGE ?= 5_place
EQUIV := $(BUILD)/equivalence/lane
EQUIV_BROKEN := $(BUILD)/equivalence/lane_broken
EQUIV_REF = gatesyn ref --top eq_lane --lib $(SLOW_LIB) --remove-port scan_out
EQUIV_VERDICT = grep -h 'Verdict'

# Findings of these kinds need golden_x: dont_care, which the job does not give.
EQUIV_UNSAFE_FINDINGS = ^(x|z|undriven|full_case|parallel_case|stop)

.PHONY: lane-equivalence lane-equivalence-broken

$(EQUIV)/in/net.v: $(LANE)/$(EQUIV_STAGE).odb tools/equivalence_netlist.tcl
	@mkdir -p $(@D)
	env DB=$< NETLIST=$@ $(PNR) tools/equivalence_netlist.tcl > $(EQUIV)/netlist.log 2>&1 || { tail -20 $(EQUIV)/netlist.log; exit 1; }

$(EQUIV)/in/ref.v: $(LANE_RTL)
	@mkdir -p $(@D)
	$(EQUIV_REF) --findings $(EQUIV)/in/ref.findings -o $@ $(LANE_RTL) > $(EQUIV)/ref.log 2>&1 || { tail -20 $(EQUIV)/ref.log; exit 1; }
	@if grep -E '$(EQUIV_UNSAFE_FINDINGS)' $(EQUIV)/in/ref.findings; then \
	  echo "equivalence: the RTL has findings that the job does not allow for"; rm -f $@; exit 1; fi

$(EQUIV)/job.yaml: tools/equivalence.yaml $(EQUIV)/in/net.v $(EQUIV)/in/ref.v
	rm -rf $(EQUIV)/in/stages
	cp -r $(LANE)/stages $(EQUIV)/in/stages
	sed -e 's|@TOP@|eq_lane|' -e 's|@LIBERTY@|$(SLOW_LIB)|' -e 's|@THREADS@|$(THREADS)|' $< > $@

lane-equivalence: $(EQUIV)/job.yaml
	(cd $$(realpath $(EQUIV)) && $(EQUIVALENCE) job.yaml > run.log 2>&1); status=$$?; \
	  $(EQUIV_VERDICT) $(EQUIV)/run.log || tail -20 $(EQUIV)/run.log; exit $$status

# The check must find the netlist unequal once its first NAND is made a NOR.
lane-equivalence-broken: $(EQUIV)/job.yaml
	rm -rf $(EQUIV_BROKEN)
	mkdir -p $(EQUIV_BROKEN)/in
	cp -r $(EQUIV)/in/ref.v $(EQUIV)/in/ref.v.boxes $(EQUIV)/in/stages $(EQUIV)/job.yaml $(EQUIV_BROKEN)/in/
	mv $(EQUIV_BROKEN)/in/job.yaml $(EQUIV_BROKEN)/job.yaml
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(EQUIV)/in/net.v > $(EQUIV_BROKEN)/in/net.v
	! cmp -s $(EQUIV)/in/net.v $(EQUIV_BROKEN)/in/net.v
	(cd $$(realpath $(EQUIV_BROKEN)) && $(EQUIVALENCE) job.yaml > run.log 2>&1); status=$$?; \
	  $(EQUIV_VERDICT) $(EQUIV_BROKEN)/run.log || tail -20 $(EQUIV_BROKEN)/run.log; \
	  if [ $$status -ne 1 ]; then echo "equivalence: the changed netlist ended with exit $$status, not 1"; exit 1; fi
