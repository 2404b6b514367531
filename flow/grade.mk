# Release 1.6: the 1.1 GHz grade of req_engine_t4, level req_engine_t4_1100.
# The 1.5 sources, with the patches in t4_1100/ on top, are synthesized and
# laid out at 909 ps in a build folder of their own, with the settings of
# t4_1100/config.mk.

.PHONY: grade-sources grade-design grade-signoff grade-early grade-xcheck grade-gating grade-frozen-pins \
  grade-classes-t4eco classes launch-hold

ifndef DERIVATIVE

GRADE         := $(BUILD)/t4_1100
GRADE_SRC     := $(GRADE)/src
GRADE_SDC     := constraints/req_engine_t4_1100_func.sdc
GRADE_SHIFT_SDC := constraints/req_engine_t4_1100_shift.sdc
GRADE_SIGNOFF := signoff/req_engine_t4_1100.toml
GRADE_PATCHES := $(sort $(wildcard t4_1100/*.patch))
GRADE_RTL     := $(patsubst $(T4_SRC)/%,$(GRADE_SRC)/%,$(T4_RTL))

# Patched copy of the 1.5 sources
$(GRADE)/stamps/sources.sha: $(T4_SOURCE_INPUTS) $(T4ECO_PATCHES) $(GRADE_PATCHES) FORCE
	@mkdir -p $(@D)
	$(call stamp,sources)

$(GRADE_SRC)/ready: $(GRADE)/stamps/sources.sha $(T4ECO_SRC)/ready
	rm -rf $(GRADE_SRC)
	cp -r $(T4ECO_SRC) $(GRADE_SRC)
	rm $(GRADE_SRC)/ready
	for file in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$file || exit 1; done
	touch $@

grade-sources: $(GRADE_SRC)/ready $(T4ECO_CASES)/ready

# Pins of the 1.5 abstract
grade-frozen-pins:
	python3 scripts/frozen_pins.py views/t4eco/req_engine_t4.lef --minimum 122 --target grade-frozen-pins \
	  --source "the abstract of release 1.5 (views/t4eco/req_engine_t4.lef), which is that of release 1.4" \
	  > flow/frozen_pins_t4.tcl

# The engine's targets, run on the copy
GRADE_MAKE = $(MAKE) --no-print-directory DERIVATIVE=t4_1100 BUILD=$(GRADE) TOP=$(T4_TOP) TAIL_TAPS=4 \
  RTL_FILES="$(GRADE_RTL)" FLOW_CONFIG=t4_1100/config.mk FUNC_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
  SIGNOFF=$(GRADE_SIGNOFF) \
  DERIVATIVE_FLOORPLAN_INPUTS="t4/config.mk t4_1100/config.mk flow/frozen_pins_t4.tcl" \
  DERIVATIVE_PLACE_INPUTS="t4/config.mk t4_1100/config.mk flow/spare_cells.tcl flow/place_repair.tcl" \
  SCAN_BENCH=$(GRADE_SRC)/tests/scan/scan_shift_tb.sv IDLE_BENCH=$(GRADE_SRC)/tests/power/idle_power_tb.sv \
  WORKLOAD_BENCH=$(GRADE_SRC)/tb/req_engine_tb.sv WORKLOAD_PLUSARGS=+cases=$(T4ECO_CASES) POWER_PERIOD_NS=0.909 \
  VIEWS_DIR=views/t4_1100 POWER_MEMORIES=8 \
  PICTURE_OUT=doc/images/routed_t4_1100.png PICTURE_FLAGS=--mark-spares PIN_TABLE=doc/pin_table_t4_1100.rst \
  PIN_TABLE_VERILOG=$(GRADE_SRC)/rtl/$(T4_TOP).v WORST_PATHS_EXCERPT=runs/excerpts/worst_paths_t4_1100.rst

# Any target of the engine on the grade, for example grade-place or grade-gds
grade-%: $(GRADE_SRC)/ready FORCE
	$(GRADE_MAKE) $*

# Failing setup paths by unit and register at 909 ps: on the routed 1.5
# layout, and on the grade's layout at a stage (CLASSES_STAGE, with the
# estimate of placement or global routing, or the final extraction)
CLASSES_LIBS = $(call correlation_libs,SS)
T4ECO_FINAL := $(T4)/flow/results/asap7/$(T4_TOP)/eco

grade-classes-t4eco:
	@test -f $(T4ECO_FINAL)/6_final.odb || { echo "$(T4ECO_FINAL)/6_final.odb is missing: make t4eco-gds first"; exit 1; }
	@mkdir -p $(GRADE)/classes
	CLASSES_LIBS="$(CLASSES_LIBS)" CLASSES_ODB=$(T4ECO_FINAL)/6_final.odb CLASSES_PARASITICS=$(T4ECO_FINAL)/6_final.spef \
	  CLASSES_PROPAGATED=1 CLASSES_SDC=$(GRADE_SDC) CLASSES_OUT=$(GRADE)/classes/t4eco.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/path_classes.tcl > $(GRADE)/classes/t4eco.log 2>&1; \
	  status=$$?; grep -v "^read \|^\[INFO\|generated-by" $(GRADE)/classes/t4eco.log; test $$status -eq 0

# Sign-off tool on the copy: lock, design, bench and mutants
grade-design: $(GRADE_SRC)/ready $(T4ECO_CASES)/ready
	signoff run $(GRADE_SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/grade_design

# Four-state reset check and clock-gating bench of the grade's RTL
grade-xcheck: $(GRADE_SRC)/ready
	XCHECK_BUILD=$(CURDIR)/$(GRADE)/xcheck XCHECK_BENCH=$(GRADE_SRC)/tests/xcheck/req_engine_xcheck.sv \
	  XCHECK_TOP=$(T4_TOP) tools/xcheck.sh $(GRADE_SRC)/rtl

grade-gating: $(GRADE_SRC)/ready $(T4ECO_CASES)/ready
	GATING_BUILD=$(CURDIR)/$(GRADE)/gating GATING_BENCH=$(GRADE_SRC)/tests/gating/req_gating_tb.sv \
	  GATING_CASES=$(T4ECO_CASES) GATING_TOP=$(T4_TOP) TAIL_TAPS=4 tools/gating.sh $(GRADE_SRC)/rtl

# Whole sign-off of the grade's layout, with the own checks
grade-signoff: $(GRADE_SRC)/ready $(T4ECO_CASES)/ready grade-xcheck grade-gating
	$(GRADE_MAKE) level-signoff LEVEL_CHECKS="check-spares check-spares-fails" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Early sign-off of the grade's constraints on its synthesized netlist
grade-early: $(GRADE_SRC)/ready
	$(GRADE_MAKE) synth
	signoff run $(GRADE_SIGNOFF) --early $(GRADE)/synth/$(T4_TOP).v --out $(BUILD)/signoff/grade_early

else

# Failing setup paths of this layout at a stage, with the estimate of
# placement or global routing (CLASSES_PARASITICS), or a SPEF
CLASSES_STAGE       ?= 3_place
CLASSES_PARASITICS  ?= placement
CLASSES_PROPAGATED  ?= $(if $(filter 3_%,$(CLASSES_STAGE)),0,1)

# Hold at FF of the paths that SLVT flops launch, in both modes, on the
# sign-off run's FF parasitics
LAUNCH_RUN ?= $(BUILD)/signoff/full

launch-hold: $(FLOW_RESULTS)/6_final.def
	@mkdir -p $(BUILD)/launch_hold
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  LAUNCH_LIBS="$(call correlation_libs,FF)" LAUNCH_ODB=$(FLOW_RESULTS)/6_final.odb LAUNCH_SPEF=$(LAUNCH_RUN)/parasitics/FF.spef \
	    LAUNCH_SDC=$$sdc $(LAYOUT) -exit -no_splash -threads 4 scripts/slvt_launch_hold.tcl \
	    > $(BUILD)/launch_hold/$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep -h "^launch hold\|^FAIL" $(BUILD)/launch_hold/$$(basename $$sdc .sdc).log; test $$status -eq 0 || exit 1; \
	done

classes: $(FLOW_RESULTS)/$(CLASSES_STAGE).odb
	@mkdir -p $(BUILD)/classes
	CLASSES_LIBS="$(call correlation_libs,SS)" CLASSES_ODB=$< CLASSES_PARASITICS=$(CLASSES_PARASITICS) \
	  CLASSES_PROPAGATED=$(CLASSES_PROPAGATED) CLASSES_SDC=$(FUNC_SDC) CLASSES_OUT=$(BUILD)/classes/$(CLASSES_STAGE).tsv \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) -exit -no_splash -threads 4 scripts/path_classes.tcl \
	  > $(BUILD)/classes/$(CLASSES_STAGE).log 2>&1; \
	  status=$$?; grep -v "^read \|^\[INFO\|generated-by" $(BUILD)/classes/$(CLASSES_STAGE).log; test $$status -eq 0

endif
