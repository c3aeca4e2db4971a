# SPARE MAP
# Each level's spares as the final layout holds them, for metal-only
# changes. Like the other checks of finished layouts, these targets read the
# layouts as they stand and build nothing, so a missing layout fails them.
.PHONY: spare-map layout-sums

SPARE_DOCS := doc/spares
SPARE_MAP_LOGS := $(OWN_CHECKS)/spare_map

spare-map:
	@mkdir -p $(SPARE_DOCS) $(SPARE_MAP_LOGS)
	env LAYOUT=$(LANE)/$(FINAL_STAGE).odb MAP=$(SPARE_DOCS)/lane.csv $(PNR) scripts/spare_map.tcl \
	  > $(SPARE_MAP_LOGS)/lane.log 2>&1 || { tail -20 $(SPARE_MAP_LOGS)/lane.log; exit 1; }
	@grep '^spare map:' $(SPARE_MAP_LOGS)/lane.log
	env LAYOUT=$(DEMOD)/$(FINAL_STAGE).odb MAP=$(SPARE_DOCS)/demod.csv $(PNR) scripts/spare_map.tcl \
	  > $(SPARE_MAP_LOGS)/demod.log 2>&1 || { tail -20 $(SPARE_MAP_LOGS)/demod.log; exit 1; }
	@grep '^spare map:' $(SPARE_MAP_LOGS)/demod.log

# The sums name the layouts by their paths in the working tree, so that
# sha256sum -c can run from its top.
LAYOUT_SUM_FILES = $(LANE)/$(FINAL_STAGE).def $(LANE)/eq_lane.gds $(DEMOD)/$(FINAL_STAGE).def $(DEMOD)/nutria_demod.gds

layout-sums:
	@mkdir -p $(SPARE_DOCS)
	@status=0; \
	for file in $(LAYOUT_SUM_FILES); do \
	  test -f $$file || { echo "layout sums: $$file is missing"; status=1; }; \
	done; \
	exit $$status
	sha256sum $(LAYOUT_SUM_FILES) > $(SPARE_DOCS)/layout.sha256.new
	mv $(SPARE_DOCS)/layout.sha256.new $(SPARE_DOCS)/layout.sha256
	@cat $(SPARE_DOCS)/layout.sha256
