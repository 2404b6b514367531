# Release 1.3: the clipping monitor as a functional ECO on the routed 1.2
# layout. The patches in eco/ go to a copy of the RTL and the testbench, the
# copy is synthesized, and one stage adds the changed logic to the layout.

.PHONY: eco-sources eco-synth eco-edits eco-layout eco-gds eco-design eco-check-clock-tree eco-check-floorplan \
  eco-check-vt eco-gated-sinks eco-check-gating-timing eco-check-scan eco-xcheck eco-check-correlation \
  eco-handoff-views eco-views eco-handoff eco-idle-power eco-workload-power eco-check-edits \
  eco-gating check-eco-gating-fails eco-early

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_CASES   := $(ECO)/cases
ECO_SIGNOFF := signoff/req_engine_eco.toml
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/eco
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Patched copy and the release 1.3 vectors
ECO_SOURCE_INPUTS := $(RTL_FILES) tb/req_engine_tb.sv tests/gating/req_gating_tb.sv eco/rtl.patch eco/tb.patch \
  eco/gating.patch

$(ECO)/stamps/sources.sha: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,sources)

$(ECO_SRC)/ready: $(ECO)/stamps/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/tests/gating
	cp -r rtl $(ECO_SRC)/rtl
	cp tb/req_engine_tb.sv $(ECO_SRC)/tb/
	cp tests/gating/req_gating_tb.sv $(ECO_SRC)/tests/gating/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	patch -s -p1 -d $(ECO_SRC) < eco/gating.patch
	touch $@

$(ECO)/stamps/cases.sha: $(wildcard model/*.py) tests/cases/generate.py FORCE
	@mkdir -p $(@D)
	$(call stamp,cases)

$(ECO_CASES)/ready: $(ECO)/stamps/cases.sha
	rm -rf $(ECO_CASES)
	python3 tests/cases/generate.py --release 1.3 --out $(ECO_CASES) --jobs $(THREADS) > $(ECO)/cases.log
	touch $@

eco-sources: $(ECO_SRC)/ready $(ECO_CASES)/ready

# Synthesis of the patched RTL, with the frozen script. The netlist is made
# by the synthesis rule itself, in a make of its own with the paths changed.
ECO_NETLIST := $(ECO)/synth/$(TOP).v

ifneq ($(SYNTH_DIR),$(ECO)/synth)
$(ECO_NETLIST): $(ECO_SRC)/ready FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO)/synth STAMPS=$(ECO)/stamps RTL_FILES="$(ECO_RTL)"
endif

eco-synth: $(ECO_NETLIST)

# Edits: the changed and added registers and the logic that the layout lacks
ECO_LIBS := $(EQ_LIBS) $(MEMORY_LIBS)

$(ECO)/stamps/edits.sha: $(ECO_NETLIST) $(FLOW_RESULTS)/6_final.v scripts/eco_cones.py FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_LIBS))

$(ECO)/edits.tcl: $(ECO)/stamps/edits.sha
	python3 scripts/eco_cones.py --after $(ECO_NETLIST) \
	  --layout $(FLOW_RESULTS)/6_final.v --liberty $(ECO_LIBS) --edits $@.partial > $(ECO)/edits.log
	head -1 $(ECO)/edits.log
	mv $@.partial $@

eco-edits: $(ECO)/edits.tcl

# ECO stage on the routed 1.2 database, then the final report and GDS
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=eco \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_NETLIST) \
  DONT_USE_CELLS="$(DONT_USE)" LAYOUT_SCAN_FREE=1 $(LAYOUT_ARGS) $(ROUTE_SETTINGS)

$(ECO)/stamps/layout.sha: $(FLOW_RESULTS)/6_final.odb $(ECO)/edits.tcl flow/eco_function.tcl flow/route_pin_vias.tcl \
  flow/route_report.tcl flow/extract.tcl FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ROUTE_SETTINGS) $(DONT_USE) $(THREADS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/stamps/layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_function.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_EDITS=$(CURDIR)/$(ECO)/edits.tcl > /dev/null
	grep -h "FLW-09[78]\|After the functional ECO" $(ECO_LOGS)/5_eco.log
	grep -h -A11 "Final congestion report" $(ECO_LOGS)/5_eco.log | grep "^Total"
	! grep -h "\[ERROR" $(ECO_LOGS)/5_eco.log
	test -f $(ECO_RESULTS)/6_1_fill.odb
	for name in 5_route 6_1_fill 6_final; do cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb flow/final_report.tcl flow/final_timing.tcl flow/extract.tcl
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_*
	for name in 5_route 6_1_fill 6_final; do cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	$(ECO_FLOW) do-6_report
	grep -h "FLW-0941" $(ECO_LOGS)/6_report.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def

eco-layout: $(ECO_RESULTS)/6_1_fill.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# Sign-off tool on the patched copy: lock, design, bench and mutants
eco-design: $(ECO_SRC)/ready $(ECO_CASES)/ready
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/eco_design

# Own checks on the ECO layout, as on the 1.2 layout. They read the ECO's
# results and never rebuild them.
ECO_DEF := $(ECO_RESULTS)/6_final.def

eco-check-clock-tree: $(ECO_DEF)
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CLOCK_TREE_DEF=$(ECO_DEF) CLOCK_TREE_SDC=$$sdc $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl \
	    > $(ECO)/clock_tree_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep -h "sinks\|clock pins\|FAIL\|checks\|no clock slew" $(ECO)/clock_tree_$$(basename $$sdc .sdc).log; \
	  test $$status -eq 0 || exit 1; \
	done

eco-check-floorplan: $(ECO_DEF)
	FLOORPLAN_DEF=$(ECO_DEF) FLOW_CONFIG=flow/config.mk openroad -exit -no_splash scripts/check_floorplan.tcl

eco-check-vt: $(ECO_DEF)
	python3 scripts/check_vt_share.py $(ECO_DEF)

eco-gated-sinks: $(ECO_DEF)
	python3 scripts/gated_sinks.py $(ECO_DEF)

$(ECO)/gating_timing/%.log: $(ECO_DEF) scripts/gating_timing.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	GATING_CORNER=$* GATING_LIBS="$(call correlation_libs,$*)" GATING_SDC=$(FUNC_SDC) \
	  GATING_ODB=$(ECO_RESULTS)/6_final.odb GATING_SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/gating_timing.tcl > $@.partial 2>&1; \
	  status=$$?; grep -h "^gating\|^FAIL" $@.partial; test $$status -eq 0
	mv $@.partial $@

eco-check-gating-timing: $(ECO)/gating_timing/SS.log $(ECO)/gating_timing/FF.log

# Scan shift through the chains as the ECO left them
ECO_SCAN_CHAINS = $$(sed -n 's/.*Chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' $(ECO_LOGS)/5_eco.log | sort -u)

$(ECO)/scan/pass: $(ECO_RESULTS)/6_final.v $(SCAN_SOURCES) $(SCAN_DIR)/cells.f
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(SCAN_SOURCES) $<) > $(ECO)/scan/final.f
	$(call scan_simulation,$(ECO)/scan/final.f,$(ECO_SCAN_CHAINS),$(ECO)/scan/final.log); \
	  status=$$?; grep -h "chain\|differ\|every" $(ECO)/scan/final.log; test $$status -eq 0
	touch $@

eco-check-scan: $(ECO)/scan/pass

# Clock-gating bench of release 1.3 on the patched RTL
eco-gating: $(ECO_SRC)/ready $(ECO_CASES)/ready
	GATING_BUILD=$(CURDIR)/$(ECO)/gating GATING_BENCH=$(ECO_SRC)/tests/gating/req_gating_tb.sv \
	  GATING_CASES=$(ECO_CASES) TAIL_TAPS=$(TAIL_TAPS) tools/gating.sh $(ECO_SRC)/rtl

# The late-clip copy of the patched RTL must end in GATING FAIL (exit 1) with
# the status gate closed at an edge that takes a clip. Its runs go to a build
# folder of their own, since both runs write into <build>/rtl.
check-eco-gating-fails: $(ECO_SRC)/ready $(ECO_CASES)/ready
	mkdir -p $(GATING_OWN)/eco_late_clip
	rm -rf $(GATING_OWN)/eco_late_clip/rtl && cp -r $(ECO_SRC)/rtl $(GATING_OWN)/eco_late_clip/rtl
	patch -s -d $(GATING_OWN)/eco_late_clip -p1 < tests/checks/eco_late_clip.patch
	GATING_BUILD=$(CURDIR)/$(ECO)/gating_bad GATING_BENCH=$(ECO_SRC)/tests/gating/req_gating_tb.sv \
	  GATING_CASES=$(ECO_CASES) TAIL_TAPS=$(TAIL_TAPS) tools/gating.sh $(GATING_OWN)/eco_late_clip/rtl \
	  > $(GATING_OWN)/eco_late_clip.log 2>&1; test $$? -eq 1
	grep -q "^gating_clips: GATING FAIL " $(GATING_OWN)/eco_late_clip.log
	grep -m 1 "failures from .*dut.u_status.u_gate.u_gate closed at an edge at which u_tail.clip_event is non-zero" \
	  $(GATING_OWN)/eco_late_clip.log
	@echo "the 1.3 gating bench fails on the late-clip copy"

# Four-state reset check of the patched RTL
eco-xcheck: $(ECO_SRC)/ready
	XCHECK_BUILD=$(CURDIR)/$(ECO)/xcheck tools/xcheck.sh $(ECO_SRC)/rtl

# Flow's final timing of the ECO against its sign-off run
ECO_CORRELATION_LOGS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO)/correlation/$(mode)_$(corner).log))
ECO_CORRELATION_RUN ?= $(BUILD)/signoff/eco_full

$(ECO)/correlation/%.log: $(ECO_DEF) scripts/timing_correlation.tcl
	@mkdir -p $(@D)
	CORRELATION_MODE=$(firstword $(subst _, ,$*)) CORRELATION_LIBS="$(call correlation_libs,$(lastword $(subst _, ,$*)))" \
	  CORRELATION_ODB=$(ECO_RESULTS)/6_final.odb CORRELATION_SPEF=$(ECO_RESULTS)/6_final.spef \
	  CORRELATION_SDC=constraints/req_engine_$(firstword $(subst _, ,$*)).sdc \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/timing_correlation.tcl > $@.partial 2>&1 \
	  || (tail -5 $@.partial; exit 1)
	mv $@.partial $@

eco-check-correlation: $(ECO_CORRELATION_LOGS)
	python3 scripts/timing_correlation.py $(ECO_CORRELATION_RUN) $(ECO_CORRELATION_LOGS) --table $(ECO)/correlation/table.rst

# Hand-off views and power of the ECO layout: the 1.2 targets, run on the
# ECO's results, in folders of their own. They never rebuild the layout.
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_VIEWS_MAKE = $(MAKE) --no-print-directory ROUTED_RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) VIEWS_DIR=views/eco \
  HANDOFF_SIGNOFF=$(ECO_CORRELATION_RUN) IDLE_DIR=$(ECO)/idle WORKLOAD_DIR=$(ECO)/workload

eco-handoff-views: $(ECO_RESULTS)/6_final.gds
	$(ECO_VIEWS_MAKE) handoff-views

eco-views: $(ECO_RESULTS)/6_final.gds
	$(ECO_VIEWS_MAKE) views

eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_VIEWS_MAKE) handoff

eco-idle-power: $(ECO_RESULTS)/6_final.gds
	$(ECO_VIEWS_MAKE) idle-power

eco-workload-power: $(ECO_RESULTS)/6_final.gds
	$(ECO_VIEWS_MAKE) workload-power

# The ECO layout's registers against the patched synthesis, by the same
# random patterns that found the edits; the proof is the sign-off's equiv.
# On the 1.2 layout it must fail.
eco-check-edits: $(ECO_RESULTS)/6_final.v $(ECO)/edits.tcl
	python3 scripts/eco_cones.py --after $(ECO_NETLIST) --layout $(ECO_RESULTS)/6_final.v --liberty $(ECO_LIBS) --expect-none
	! python3 scripts/eco_cones.py --after $(ECO_NETLIST) --layout $(FLOW_RESULTS)/6_final.v --liberty $(ECO_LIBS) \
	  --expect-none > $(ECO)/edits_base.log 2>&1
	grep -h "^eco cones: FAIL the layout lacks the changed logic: 8 registers changed, 12 added" $(ECO)/edits_base.log

# Early sign-off of the ECO level's constraints on its synthesized netlist
eco-early: $(ECO_NETLIST)
	signoff run $(ECO_SIGNOFF) --early $(ECO_NETLIST) --out $(BUILD)/signoff/eco_early
