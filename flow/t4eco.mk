# Release 1.5: the set-applied flag of req_engine_t4, as a metal-only ECO on
# the routed 1.4 layout. The patches in t4eco/ go to a copy of the
# derivative's sources, and the change is made with the spare cells alone.

.PHONY: t4eco-sources t4eco-early t4eco-synth t4eco-reference t4eco-edits t4eco-layout t4eco-gds t4eco-design t4eco-check-edits \
  t4eco-check-clock-tree t4eco-check-floorplan t4eco-check-vt t4eco-check-gating-timing t4eco-check-scan t4eco-xcheck \
  t4eco-gating t4eco-check-spares t4eco-check-correlation t4eco-handoff-views t4eco-views t4eco-handoff \
  t4eco-idle-power t4eco-workload-power t4eco-picture t4eco-signoff

ifndef DERIVATIVE

T4ECO        := $(BUILD)/t4eco
T4ECO_SRC    := $(T4ECO)/src
T4ECO_CASES  := $(T4ECO)/cases
T4ECO_SIGNOFF := signoff/req_engine_t4_eco.toml
T4ECO_PATCHES := $(sort $(wildcard t4eco/*.patch))

# Patched copy of the derivative's sources
$(T4ECO)/stamps/sources.sha: $(T4_SOURCE_INPUTS) $(T4ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	$(call stamp,sources)

$(T4ECO_SRC)/ready: $(T4ECO)/stamps/sources.sha $(T4_SRC)/ready
	rm -rf $(T4ECO_SRC)
	cp -r $(T4_SRC) $(T4ECO_SRC)
	rm $(T4ECO_SRC)/ready
	for file in $(T4ECO_PATCHES); do patch -s -p1 -d $(T4ECO_SRC) < $$file || exit 1; done
	touch $@

$(T4ECO)/stamps/cases.sha: $(wildcard model/*.py) tests/cases/generate.py FORCE
	@mkdir -p $(@D)
	$(call stamp,cases)

$(T4ECO_CASES)/ready: $(T4ECO)/stamps/cases.sha
	rm -rf $(T4ECO_CASES)
	python3 tests/cases/generate.py --release 1.5 --taps 4 --out $(T4ECO_CASES) --jobs $(THREADS) > $(T4ECO)/cases.log
	touch $@

t4eco-sources: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready

# Synthesis of the patched RTL with the frozen script. It gives the new
# logic's functions; the layout takes none of its cells.
T4ECO_RTL     := $(patsubst $(T4_SRC)/%,$(T4ECO_SRC)/%,$(T4_RTL))
T4ECO_NETLIST := $(T4ECO)/synth/$(T4_TOP).v
T4ECO_MAKE = $(MAKE) --no-print-directory DERIVATIVE=t4eco BUILD=$(T4ECO) TOP=$(T4_TOP) TAIL_TAPS=4 \
  RTL_FILES="$(T4ECO_RTL)" FLOW_CONFIG=t4/config.mk

$(T4ECO_NETLIST): $(T4ECO_SRC)/ready FORCE
	$(T4ECO_MAKE) synth

t4eco-synth: $(T4ECO_NETLIST)

# Reference of the equivalence check: the 1.4 synthesis with the new and
# changed register cones of the patched synthesis copied in. Synthesis of the
# whole patched RTL rebuilds the adaptation unit's and the forward
# transform's multipliers differently, and the proof of the layout against
# it left 85 product registers undecided.
T4_NETLIST       := $(T4)/synth/$(T4_TOP).v
T4ECO_REFERENCE  := $(T4ECO)/reference/$(T4_TOP).v

$(T4_NETLIST): $(T4_SRC)/ready FORCE
	$(T4_MAKE) synth

$(T4ECO)/stamps/reference.sha: $(T4ECO_NETLIST) $(T4_NETLIST) scripts/spare_eco.py scripts/eco_cones.py FORCE
	@mkdir -p $(@D)
	$(call stamp,$(T4ECO_LIBS))

$(T4ECO_REFERENCE): $(T4ECO)/stamps/reference.sha
	@mkdir -p $(@D)
	python3 scripts/spare_eco.py --after $(T4ECO_NETLIST) --layout $(T4_NETLIST) --liberty $(T4ECO_LIBS) \
	  --compose $@.partial
	mv $@.partial $@

t4eco-reference: $(T4ECO_REFERENCE)

# The routed 1.4 layout, from the derivative's own rules
T4_BASE := $(T4)/flow/results/asap7/$(T4_TOP)/base

$(T4_BASE)/6_final.def: $(T4_SRC)/ready FORCE
	$(T4_MAKE) gds

$(T4_BASE)/6_final.odb $(T4_BASE)/6_final.v $(T4_BASE)/6_final.spef: $(T4_BASE)/6_final.def

# Spares and nets for the plan's gates, and their check against the patched
# synthesis
T4ECO_LIBS := $(EQ_LIBS) $(MEMORY_LIBS)

$(T4ECO)/stamps/edits.sha: $(T4ECO_NETLIST) $(T4_BASE)/6_final.v $(T4_BASE)/6_final.def scripts/spare_eco.py \
  scripts/eco_cones.py FORCE
	@mkdir -p $(@D)
	$(call stamp,$(T4ECO_LIBS))

$(T4ECO)/edits.tcl: $(T4ECO)/stamps/edits.sha
	python3 scripts/spare_eco.py --after $(T4ECO_NETLIST) --layout $(T4_BASE)/6_final.v --def $(T4_BASE)/6_final.def \
	  --liberty $(T4ECO_LIBS) --reach 30 --edits $@.partial > $(T4ECO)/edits.log; \
	  status=$$?; tail -1 $(T4ECO)/edits.log; test $$status -eq 0
	mv $@.partial $@

t4eco-edits: $(T4ECO)/edits.tcl

# Metal-only stage on the routed 1.4 database, then the final report and GDS
T4ECO_RESULTS := $(T4)/flow/results/asap7/$(T4_TOP)/eco
T4ECO_LOGS    := $(T4)/flow/logs/asap7/$(T4_TOP)/eco
T4ECO_REPORTS := $(T4)/flow/reports/asap7/$(T4_TOP)/eco
T4ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/t4/config.mk WORK_HOME=$(CURDIR)/$(T4)/flow FLOW_VARIANT=eco \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(T4ECO_NETLIST) \
  DONT_USE_CELLS="$(DONT_USE)" LAYOUT_SCAN_FREE=1 $(LAYOUT_ARGS) $(ROUTE_SETTINGS)

$(T4ECO)/stamps/layout.sha: $(T4_BASE)/6_final.odb $(T4_BASE)/6_final.spef $(T4ECO)/edits.tcl flow/eco_spares.tcl flow/route_pin_vias.tcl \
  flow/route_report.tcl flow/extract.tcl FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ROUTE_SETTINGS) $(DONT_USE) $(THREADS))

$(T4ECO_RESULTS)/6_1_fill.odb: $(T4ECO)/stamps/layout.sha
	rm -rf $(T4ECO_RESULTS) $(T4ECO_LOGS) $(T4ECO_REPORTS)
	mkdir -p $(T4ECO_RESULTS) $(T4ECO_LOGS) $(T4ECO_REPORTS)
	cp $(T4_BASE)/6_final.odb $(T4ECO_RESULTS)/5_eco_start.odb
	cp $(T4_BASE)/6_final.sdc $(T4ECO_RESULTS)/5_eco_start.sdc
	$(T4ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_eco \
	  SPARE_EDITS=$(CURDIR)/$(T4ECO)/edits.tcl START_SPEF=$(CURDIR)/$(T4_BASE)/6_final.spef > /dev/null
	grep -h "FLW-09[89]\|After the metal-only ECO" $(T4ECO_LOGS)/5_eco.log
	! grep -h "\[ERROR" $(T4ECO_LOGS)/5_eco.log
	test -f $(T4ECO_RESULTS)/6_1_fill.odb
	for name in 5_route 6_1_fill 6_final; do cp $(T4_BASE)/6_final.sdc $(T4ECO_RESULTS)/$$name.sdc; done

$(T4ECO_RESULTS)/6_final.def: $(T4ECO_RESULTS)/6_1_fill.odb flow/final_report.tcl flow/final_timing.tcl flow/extract.tcl
	rm -f $(T4ECO_RESULTS)/6_final.* $(T4ECO_LOGS)/6_*
	for name in 5_route 6_1_fill 6_final; do cp $(T4_BASE)/6_final.sdc $(T4ECO_RESULTS)/$$name.sdc; done
	$(T4ECO_FLOW) do-6_report
	grep -h "FLW-0941" $(T4ECO_LOGS)/6_report.log

$(T4ECO_RESULTS)/6_final.gds: $(T4ECO_RESULTS)/6_final.def
	$(T4ECO_FLOW) do-gds

$(T4ECO_RESULTS)/6_final.v $(T4ECO_RESULTS)/6_final.odb: $(T4ECO_RESULTS)/6_final.def

t4eco-layout: $(T4ECO_RESULTS)/6_1_fill.odb
t4eco-gds: $(T4ECO_RESULTS)/6_final.gds

# Own checks on the ECO layout, as on the 1.4 layout. They read the ECO's
# results and never rebuild them.
T4ECO_DEF := $(T4ECO_RESULTS)/6_final.def

# The routed netlist's registers against the patched synthesis, by random
# patterns, with the spare flops read as the registers they took over; the
# proof is the sign-off's equiv. On the 1.4 layout it must fail.
T4ECO_EDITS_CHECK = python3 scripts/spare_eco.py --after $(T4ECO_NETLIST) --def $(T4_BASE)/6_final.def \
  --liberty $(T4ECO_LIBS) --check $(T4ECO)/edits.tcl

t4eco-check-edits: $(T4ECO_RESULTS)/6_final.v $(T4ECO)/edits.tcl
	$(T4ECO_EDITS_CHECK) --layout $(T4ECO_RESULTS)/6_final.v
	! $(T4ECO_EDITS_CHECK) --layout $(T4_BASE)/6_final.v > $(T4ECO)/edits_base.log 2>&1
	grep -h "^spare eco: FAIL [0-9]* register pins or ports differ from the patched synthesis" $(T4ECO)/edits_base.log

t4eco-check-clock-tree: $(T4ECO_DEF)
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CLOCK_TREE_DEF=$(T4ECO_DEF) CLOCK_TREE_SDC=$$sdc $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl \
	    > $(T4ECO)/clock_tree_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep -h "sinks\|clock pins\|FAIL\|checks\|no clock slew" $(T4ECO)/clock_tree_$$(basename $$sdc .sdc).log; \
	  test $$status -eq 0 || exit 1; \
	done

t4eco-check-floorplan: $(T4ECO_DEF)
	FLOORPLAN_DEF=$(T4ECO_DEF) FLOW_CONFIG=t4/config.mk openroad -exit -no_splash scripts/check_floorplan.tcl

t4eco-check-vt: $(T4ECO_DEF)
	python3 scripts/check_vt_share.py $(T4ECO_DEF)

$(T4ECO)/gating_timing/%.log: $(T4ECO_DEF) scripts/gating_timing.tcl $(FUNC_SDC)
	@mkdir -p $(@D)
	GATING_CORNER=$* GATING_LIBS="$(call correlation_libs,$*)" GATING_SDC=$(FUNC_SDC) \
	  GATING_ODB=$(T4ECO_RESULTS)/6_final.odb GATING_SPEF=$(T4ECO_RESULTS)/6_final.spef \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/gating_timing.tcl > $@.partial 2>&1; \
	  status=$$?; grep -h "^gating\|^FAIL" $@.partial; test $$status -eq 0
	mv $@.partial $@

t4eco-check-gating-timing: $(T4ECO)/gating_timing/SS.log $(T4ECO)/gating_timing/FF.log

# Scan shift through the chains as the ECO left them
T4ECO_SCAN_SOURCES := $(T4ECO_SRC)/tests/scan/scan_shift_tb.sv $(foreach m,$(MEMORY_LIBS),models/$(basename $(notdir $(m))).v)
T4ECO_SCAN_CHAINS = $$(sed -n 's/.*Chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' $(T4ECO_LOGS)/5_eco.log | sort -u)

$(T4ECO)/scan/pass: $(T4ECO_RESULTS)/6_final.v $(T4ECO_SCAN_SOURCES) $(SCAN_DIR)/cells.f
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(T4ECO_SCAN_SOURCES) $<) > $(T4ECO)/scan/final.f
	$(call scan_simulation,$(T4ECO)/scan/final.f,$(T4ECO_SCAN_CHAINS),$(T4ECO)/scan/final.log); \
	  status=$$?; grep -h "chain\|differ\|every" $(T4ECO)/scan/final.log; test $$status -eq 0
	touch $@

t4eco-check-scan: $(T4ECO)/scan/pass

# Four-state reset check and clock-gating bench of the patched RTL
t4eco-xcheck: $(T4ECO_SRC)/ready
	XCHECK_BUILD=$(CURDIR)/$(T4ECO)/xcheck XCHECK_BENCH=$(T4ECO_SRC)/tests/xcheck/req_engine_xcheck.sv \
	  XCHECK_TOP=$(T4_TOP) tools/xcheck.sh $(T4ECO_SRC)/rtl

t4eco-gating: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready
	GATING_BUILD=$(CURDIR)/$(T4ECO)/gating GATING_BENCH=$(T4ECO_SRC)/tests/gating/req_gating_tb.sv \
	  GATING_CASES=$(T4ECO_CASES) GATING_TOP=$(T4_TOP) TAIL_TAPS=4 tools/gating.sh $(T4ECO_SRC)/rtl

# Spare cells against the plan, with the used ones listed; the check must
# still fail on the layout with one cluster taken out.
T4ECO_SPARE_CHECK = python3 scripts/check_spares.py --lef $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(MEMORY_LIBS)) --columns 8 --rows 5 --reach 30

t4eco-check-spares: $(T4ECO_DEF)
	$(T4ECO_SPARE_CHECK) $< > $(T4ECO)/spares.txt; status=$$?; grep "^FAIL\|^spare cells used" $(T4ECO)/spares.txt; \
	  tail -1 $(T4ECO)/spares.txt; test $$status -eq 0
	sed '/^ *- spare_3_2_[^ ]* [^ ]* .*;$$/d' $< > $(T4ECO)/spares_missing.def
	! $(T4ECO_SPARE_CHECK) $(T4ECO)/spares_missing.def > $(T4ECO)/spares_missing.txt 2>&1
	grep -h "^FAIL spare cells: cluster spare_3_2 missing" $(T4ECO)/spares_missing.txt

# Flow's final timing of the ECO against its sign-off run
T4ECO_CORRELATION_LOGS := $(foreach mode,func shift,$(foreach corner,SS FF,$(T4ECO)/correlation/$(mode)_$(corner).log))
T4ECO_CORRELATION_RUN ?= $(BUILD)/signoff/t4eco_full

$(T4ECO)/correlation/%.log: $(T4ECO_DEF) scripts/timing_correlation.tcl
	@mkdir -p $(@D)
	CORRELATION_MODE=$(firstword $(subst _, ,$*)) CORRELATION_LIBS="$(call correlation_libs,$(lastword $(subst _, ,$*)))" \
	  CORRELATION_ODB=$(T4ECO_RESULTS)/6_final.odb CORRELATION_SPEF=$(T4ECO_RESULTS)/6_final.spef \
	  CORRELATION_SDC=constraints/req_engine_$(firstword $(subst _, ,$*)).sdc \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/timing_correlation.tcl > $@.partial 2>&1 \
	  || (tail -5 $@.partial; exit 1)
	mv $@.partial $@

t4eco-check-correlation: $(T4ECO_CORRELATION_LOGS)
	python3 scripts/timing_correlation.py $(T4ECO_CORRELATION_RUN) $(T4ECO_CORRELATION_LOGS) --table $(T4ECO)/correlation/table.rst

# Hand-off views and power of the ECO layout: the derivative's targets, run on
# the ECO's results, in folders of their own. They never rebuild the layout.
T4ECO_VIEWS_MAKE = $(T4_MAKE) ROUTED_RESULTS=$(T4ECO_RESULTS) HANDOFF=$(T4ECO)/handoff VIEWS_DIR=views/t4eco \
  HANDOFF_SIGNOFF=$(T4ECO_CORRELATION_RUN) IDLE_DIR=$(T4ECO)/idle WORKLOAD_DIR=$(T4ECO)/workload \
  WORKLOAD_BENCH=$(T4ECO_SRC)/tb/req_engine_tb.sv WORKLOAD_PLUSARGS=+cases=$(T4ECO_CASES) \
  IDLE_BENCH=$(T4ECO_SRC)/tests/power/idle_power_tb.sv

t4eco-handoff-views: $(T4ECO_RESULTS)/6_final.gds
	$(T4ECO_VIEWS_MAKE) handoff-views

t4eco-views: $(T4ECO_RESULTS)/6_final.gds
	$(T4ECO_VIEWS_MAKE) views

t4eco-handoff: $(T4ECO_RESULTS)/6_final.gds
	$(T4ECO_VIEWS_MAKE) handoff

t4eco-idle-power: $(T4ECO_RESULTS)/6_final.gds
	$(T4ECO_VIEWS_MAKE) idle-power

t4eco-workload-power: $(T4ECO_RESULTS)/6_final.gds
	$(T4ECO_VIEWS_MAKE) workload-power

# Layout picture with the used spares marked
t4eco-picture:
	@test -f $(T4ECO_DEF) || { echo "$(T4ECO_DEF) is missing: make t4eco-gds first"; exit 1; }
	python3 scripts/layout_picture.py --def $(T4ECO_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) --commit $(PICTURE_COMMIT) \
	  --stage "metal-only ECO of release 1.5, routed" --mark-spares --used-spares $(T4ECO)/edits.tcl \
	  --out doc/images/routed_t4eco.png

# Whole sign-off of the ECO level, with the own checks
t4eco-signoff: t4eco-gds t4eco-reference t4eco-check-edits t4eco-check-clock-tree t4eco-check-gating-timing t4eco-check-scan \
  t4eco-check-floorplan t4eco-check-vt t4eco-check-spares t4eco-xcheck t4eco-gating
	$(MAKE) --no-print-directory t4eco-handoff-views
	signoff run $(T4ECO_SIGNOFF) --out $(BUILD)/signoff/t4eco_full -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory t4eco-check-correlation

# Early sign-off of the derivative's and the ECO's constraints on their
# synthesized netlists, as CI runs it for the engine on its placed layout
t4eco-early: $(T4ECO_REFERENCE) $(T4_NETLIST)
	signoff run $(T4_SIGNOFF) --early $(T4_NETLIST) --out $(BUILD)/signoff/t4_early
	signoff run $(T4ECO_SIGNOFF) --early $(T4ECO_REFERENCE) --out $(BUILD)/signoff/t4eco_early

# Sign-off tool on the patched copy: lock, design, bench and mutants
t4eco-design: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready
	signoff run $(T4ECO_SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/t4eco_design

include tests/t4eco.mk
include tests/unit/status/status.mk

endif
