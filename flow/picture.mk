# Layout picture for the README, and the worst-path excerpt of the sign-off run

.PHONY: picture worst-paths

# The picture is drawn from whatever routed DEF is there; it never rebuilds the layout.
PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)
PICTURE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)

picture:
	@test -f $(FLOW_RESULTS)/6_final.def || { echo "$(FLOW_RESULTS)/6_final.def is missing: make gds first"; exit 1; }
	python3 scripts/layout_picture.py --def $(FLOW_RESULTS)/6_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --commit $(PICTURE_COMMIT) --stage routed --out doc/images/routed.png

# Worst paths
# Ten endpoints of mode func, setup at SS and hold at FF, timed on the final
# layout with the parasitics of the sign-off run.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
WORST_DIR := $(BUILD)/worst_paths

worst-paths: $(FLOW_RESULTS)/6_final.def
	rm -rf $(WORST_DIR) && mkdir -p $(WORST_DIR)/timing/func/SS $(WORST_DIR)/timing/func/FF
	PATHS_LIBS="$(call correlation_libs,SS)" PATHS_ODB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  PATHS_SDC=$(FUNC_SDC) PATHS_DELAY=max PATHS_REPORT=$(WORST_DIR)/timing/func/SS/setup.rpt \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/worst_paths.tcl > $(WORST_DIR)/SS.log 2>&1 || (tail -5 $(WORST_DIR)/SS.log; exit 1)
	PATHS_LIBS="$(call correlation_libs,FF)" PATHS_ODB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/FF.spef \
	  PATHS_SDC=$(FUNC_SDC) PATHS_DELAY=min PATHS_REPORT=$(WORST_DIR)/timing/func/FF/hold.rpt \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/worst_paths.tcl > $(WORST_DIR)/FF.log 2>&1 || (tail -5 $(WORST_DIR)/FF.log; exit 1)
	python3 scripts/worst_paths.py $(WORST_DIR) --out runs/excerpts/worst_paths.rst
