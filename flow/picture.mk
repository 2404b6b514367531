# Layout pictures, and the worst-path excerpt of the sign-off run

.PHONY: picture picture-eco congestion-pictures worst-paths unit-nets

# The picture is drawn from whatever routed DEF is there; it never rebuilds the layout.
PICTURE_COMMIT ?= $(shell git rev-parse --short HEAD)
PICTURE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)

PICTURE_OUT ?= doc/images/routed.png
PICTURE_FLAGS ?=

picture:
	@test -f $(FLOW_RESULTS)/6_final.def || { echo "$(FLOW_RESULTS)/6_final.def is missing: make gds first"; exit 1; }
	python3 scripts/layout_picture.py --def $(FLOW_RESULTS)/6_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --commit $(PICTURE_COMMIT) --stage routed $(PICTURE_FLAGS) --out $(PICTURE_OUT)

# Wire length and the longest nets between units, on the routed DEF or any
# other given as UNIT_NETS_DEF
UNIT_NETS_DEF ?= $(FLOW_RESULTS)/6_final.def
UNIT_NETS_REPORT ?= $(BUILD)/unit_nets/$(basename $(notdir $(UNIT_NETS_DEF))).txt

unit-nets:
	@test -f $(UNIT_NETS_DEF) || { echo "$(UNIT_NETS_DEF) is missing"; exit 1; }
	mkdir -p $(dir $(UNIT_NETS_REPORT))
	python3 scripts/unit_nets.py --def $(UNIT_NETS_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --worst 15 > $(UNIT_NETS_REPORT) \
	  || { cat $(UNIT_NETS_REPORT); exit 1; }
	head -20 $(UNIT_NETS_REPORT)

# M6 demand after global routing
# The router writes its congestion report only while an edge is over, so it
# is marked only when the final congestion table in the log has a non-zero
# total. M6 has 8.9 tracks across a 0.57 um gcell at its 0.064 um pitch.
CONGESTION_INPUTS := $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/route.guide $(FLOW_LOGS)/5_1_grt.log
CONGESTION_TRACKS := 8.9
CONGESTION_PICTURE ?= doc/images/congestion.png
CONGESTION_ADJUSTMENT = $(shell sed -n 's/^set_global_routing_layer_adjustment M5-M7 \([0-9.]*\)$$/\1/p' flow/route_setup.tcl)

congestion-pictures:
	@for file in $(CONGESTION_INPUTS); do test -f $$file || { echo "$$file is missing: make global-route first"; exit 1; }; done
	@test -n "$(CONGESTION_ADJUSTMENT)" || { echo "no M5-M7 adjustment in flow/route_setup.tcl"; exit 1; }
	overflow=$$(awk '/GRT-0096/ {table = 1} table && $$1 == "Total" {print $$NF; exit}' $(FLOW_LOGS)/5_1_grt.log); \
	  python3 scripts/congestion_picture.py --def $(FLOW_RESULTS)/5_1_grt.def --guide $(FLOW_RESULTS)/route.guide \
	  $(addprefix --lef ,$(filter $(PLATFORM_DIR)/lef/fake%,$(PICTURE_LEFS))) \
	  $$(test "$${overflow:-1}" = 0 || echo --report $(FLOW_REPORTS)/congestion.rpt) \
	  --layer M6 --tracks $(CONGESTION_TRACKS) --adjustment $(CONGESTION_ADJUSTMENT) \
	  --title "M6 demand after global routing at $(PICTURE_COMMIT), layer adjustment $(CONGESTION_ADJUSTMENT)" \
	  --out $(CONGESTION_PICTURE)

# Worst paths
# Ten endpoints of mode func, setup at SS and hold at FF, timed on the final
# layout with the parasitics of the sign-off run.
SIGNOFF_RUN ?= $(BUILD)/signoff/full
WORST_DIR := $(BUILD)/worst_paths
WORST_PATHS_EXCERPT ?= runs/excerpts/worst_paths.rst

worst-paths: $(FLOW_RESULTS)/6_final.def
	rm -rf $(WORST_DIR) && mkdir -p $(WORST_DIR)/timing/func/SS $(WORST_DIR)/timing/func/FF
	PATHS_LIBS="$(call correlation_libs,SS)" PATHS_ODB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  PATHS_SDC=$(FUNC_SDC) PATHS_DELAY=max PATHS_REPORT=$(WORST_DIR)/timing/func/SS/setup.rpt \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/worst_paths.tcl > $(WORST_DIR)/SS.log 2>&1 || (tail -5 $(WORST_DIR)/SS.log; exit 1)
	PATHS_LIBS="$(call correlation_libs,FF)" PATHS_ODB=$(FLOW_RESULTS)/6_final.odb PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/FF.spef \
	  PATHS_SDC=$(FUNC_SDC) PATHS_DELAY=min PATHS_REPORT=$(WORST_DIR)/timing/func/FF/hold.rpt \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/worst_paths.tcl > $(WORST_DIR)/FF.log 2>&1 || (tail -5 $(WORST_DIR)/FF.log; exit 1)
	python3 scripts/worst_paths.py $(WORST_DIR) --out $(WORST_PATHS_EXCERPT)

# The ECO layout of release 1.3, with the cells that the ECO added marked
ECO_PICTURE_DEF := $(FLOW_WORK)/results/asap7/$(TOP)/eco/6_final.def

picture-eco:
	@for file in $(ECO_PICTURE_DEF) $(FLOW_RESULTS)/6_final.def; do test -f $$file || { echo "$$file is missing: make eco-gds first"; exit 1; }; done
	python3 scripts/layout_picture.py --def $(ECO_PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --commit $(PICTURE_COMMIT) --stage "ECO of release 1.3, routed" --mark-added $(FLOW_RESULTS)/6_final.def \
	  --out doc/images/routed_eco.png
