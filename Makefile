# req_engine: synthesis, layout through placement, and the checks

TOP         := req_engine
TAIL_TAPS   ?= $(shell sed -n 's/.*parameter *TAIL_TAPS *= *\([0-9]*\).*/\1/p' rtl/req_engine.v | head -1)
THREADS     ?= 8
BUILD       := build
STAMPS      := $(BUILD)/stamps
SYNTH_DIR   := $(BUILD)/synth
FLOW_WORK   := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_LOGS   := $(FLOW_WORK)/logs/asap7/$(TOP)/base
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FUNC_SDC    := constraints/req_engine_func.sdc
SIGNOFF     := signoff/req_engine.toml
FLOW_CONFIG := flow/config.mk

RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

comma := ,
space := $(subst ,, )

.PHONY: all check-sources synth frozen-pins floorplan place equivalence early check-floorplan check-vt check-own-fails signoff-design check-model check-units xcheck check signoff level-signoff signoff-record eco-signoff clean FORCE
all: place

# Content stamps
# A stage reruns only when the bytes of its inputs change; a stamp keeps its
# date while its inputs hash the same.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(1)"; cat $(filter-out FORCE,$^); } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
SYNTH_VTS := L SL
TAP_CELL  := TAPCELL_ASAP7_75t_L
EQ_LIBS   := $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MEMORY_LIBS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

$(STAMPS)/synth.sha: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(RTL_FILES) $(TAIL_TAPS) $(SYNTH_VTS))

synth: $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
include tests/formal/formal.mk
include tests/gating/gating.mk

# Layout settings
# The platform sets its own list of barred cells, so ours goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/$(TOP).v \
  DONT_USE_CELLS="$(DONT_USE)" LAYOUT_SCAN_FREE=1 $(LAYOUT_ARGS)

FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/frozen_pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/regions.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/floorplan_def.tcl $(FUNC_SDC) $(DERIVATIVE_FLOORPLAN_INPUTS)
PLACE_INPUTS := flow/config.mk flow/scan_stitch.tcl flow/band_release.tcl flow/place_report.tcl $(DERIVATIVE_PLACE_INPUTS)

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(DONT_USE) $(THREADS))

# A stage that reruns removes the later stages' results and stamps, so that
# they rerun too, even where its own result comes out the same.
later_stamps = $(foreach stage,$(1),$(STAMPS)/$(stage).sha)

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -f $(FLOW_RESULTS)/[123]_* $(FLOW_LOGS)/[123]_* $(call later_stamps,place cts global_route detail_route eco)
	$(FLOW) do-yosys do-1_synth do-floorplan
	$(call layout_log_check,$(FLOW_LOGS)/2_*.log)

$(STAMPS)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_INPUTS) FORCE
	$(call stamp,$(DONT_USE) $(THREADS))

$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/3_* $(call later_stamps,cts global_route detail_route eco)
	$(FLOW) do-place
	$(call layout_log_check,$(FLOW_LOGS)/3_*.log)
	grep -h "FLW-0937\|Scan flops\|FLW-0921" $(FLOW_LOGS)/*.log | sort -u

$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb

# Pins frozen at release 1.0
FROZEN_RELEASE := 55d1012
frozen-pins:
	git show $(FROZEN_RELEASE):views/req_engine.lef | python3 scripts/frozen_pins.py - --minimum 122 \
	  --source "the abstract of release 1.0 (views/req_engine.lef at $(FROZEN_RELEASE))" > flow/frozen_pins.tcl

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# Equivalence of the placed netlist with the RTL
equivalence: $(EQ_DIR)/pass

# Constraints and taps on the placed layout
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF) --early $< --out $(BUILD)/signoff/early

# Own checks
check-floorplan: $(FLOW_RESULTS)/3_place.def
	FLOORPLAN_DEF=$< FLOW_CONFIG=$(FLOW_CONFIG) openroad -exit -no_splash scripts/check_floorplan.tcl

check-vt: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_vt_share.py $<

# Each own check must fail on its bad case, with its own verdict line.
check-own-fails:
	mkdir -p $(BUILD)/own
	FLOORPLAN_DEF=tests/checks/bad_floorplan.def FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/own/bad_floorplan.log 2>&1 || true
	grep -q "^floorplan check: [0-9]* failures" $(BUILD)/own/bad_floorplan.log
	! FLOORPLAN_DEF=tests/checks/misplaced_unit.def FLOW_CONFIG=flow/config.mk \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/own/misplaced_unit.log 2>&1
	grep -q "^FAIL unit inv_fft registers: only 0 of 1 within" $(BUILD)/own/misplaced_unit.log
	! python3 scripts/frozen_pins.py tests/checks/shapeless_pin.lef --source "a bad case" > $(BUILD)/own/shapeless_pin.log 2>&1
	grep -q "^FAIL frozen pins: line 6: pin a has no shape" $(BUILD)/own/shapeless_pin.log
	! python3 scripts/check_vt_share.py tests/checks/slvt_heavy.def > $(BUILD)/own/slvt_heavy.log 2>&1
	grep -q "^FAIL SLVT share over the limit" $(BUILD)/own/slvt_heavy.log
	! python3 tests/model/unapplied_taps.py --no-write-back > $(BUILD)/own/no_write_back.log 2>&1
	grep -q "^FAIL" $(BUILD)/own/no_write_back.log
	rm -rf $(BUILD)/own/bad_rtl && cp -r rtl $(BUILD)/own/bad_rtl
	patch -s -d $(BUILD)/own/bad_rtl -p1 < tests/xcheck/bad_reset.patch
	! tools/xcheck.sh $(BUILD)/own/bad_rtl > $(BUILD)/own/bad_reset.log 2>&1
	grep -q "^XCHECK FAIL" $(BUILD)/own/bad_reset.log
	! python3 scripts/timing_correlation.py tests/checks/correlation_off/signoff \
	  $(sort $(wildcard tests/checks/correlation_off/flow/*.log)) > $(BUILD)/own/correlation_off.log 2>&1
	grep -q "^FAIL timing correlation: 1 figures differ" $(BUILD)/own/correlation_off.log
	! python3 scripts/worst_paths.py tests/checks/truncated_timing > $(BUILD)/own/truncated_timing.log 2>&1
	grep -q "^worst paths: FAIL" $(BUILD)/own/truncated_timing.log
	! python3 scripts/congestion_picture.py --def tests/checks/truncated_guide/block.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --guide tests/checks/truncated_guide/route.guide \
	  --tracks 8.9 --title "truncated guide" --out $(BUILD)/own/truncated_guide.png > $(BUILD)/own/truncated_guide.log 2>&1
	grep -q "^congestion picture: FAIL .*route.guide:31: can't read guide of net" $(BUILD)/own/truncated_guide.log
	! python3 scripts/pin_table.py tests/checks/truncated_abstract.lef --verilog rtl/req_engine.v \
	  --output $(BUILD)/own/truncated_abstract.rst > $(BUILD)/own/truncated_abstract.log 2>&1
	grep -q "^FAIL pin table: " $(BUILD)/own/truncated_abstract.log
	! $(MAKE) --no-print-directory formal-adapt_fft adapt_fft_PATCHES=tests/checks/adapt_fft_late_save.patch \
	  FORMAL_DIR=$(BUILD)/own/formal > $(BUILD)/own/adapt_fft_late_save.log 2>&1
	grep -q "^FORMAL FAIL adapt_fft" $(BUILD)/own/adapt_fft_late_save.log
	! $(MAKE) --no-print-directory formal-bin_multiply bin_multiply_PATCHES=tests/checks/bin_multiply_imaginary.patch \
	  FORMAL_DIR=$(BUILD)/own/formal > $(BUILD)/own/bin_multiply_imaginary.log 2>&1
	grep -q "^FORMAL FAIL bin_multiply" $(BUILD)/own/bin_multiply_imaginary.log
	! $(MAKE) --no-print-directory formal-adapt_bins adapt_bins_TASKS=short_reset \
	  FORMAL_DIR=$(BUILD)/own/formal > $(BUILD)/own/short_reset.log 2>&1
	grep -q "^FORMAL FAIL adapt_bins short_reset" $(BUILD)/own/short_reset.log
	$(MAKE) --no-print-directory check-hold-fails
	$(MAKE) --no-print-directory check-gating-fails
	$(MAKE) --no-print-directory check-eco-gating-fails
	$(MAKE) --no-print-directory check-tail-schedule-fails
	! python3 scripts/power_units.py tests/checks/truncated_power.txt --def tests/checks/misplaced_unit.def \
	  > $(BUILD)/own/truncated_power.log 2>&1
	grep -q "^FAIL power by unit: only 1 instances" $(BUILD)/own/truncated_power.log
	! python3 scripts/gated_sinks.py tests/checks/misplaced_unit.def > $(BUILD)/own/no_gates.log 2>&1
	grep -q "^FAIL gated sinks: no clock gate" $(BUILD)/own/no_gates.log
	PLATFORM_DIR=$(PLATFORM_DIR) LATE_CLOCK_OUT=$(BUILD)/own/late_write_clock.def \
	  $(LAYOUT) -exit -no_splash -threads 4 tests/checks/late_write_clock_route.tcl > $(BUILD)/own/late_write_clock_route.log 2>&1
	! CLOCK_TREE_DEF=$(BUILD)/own/late_write_clock.def CLOCK_TREE_SDC=tests/checks/late_write_clock.sdc \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/check_clock_tree.tcl > $(BUILD)/own/late_write_clock.log 2>&1
	grep -q "^FAIL insertion delay at slow is [0-9.]* ps, over 350.0 ps" $(BUILD)/own/late_write_clock.log
	! CLOCK_TREE_DEF=$(BUILD)/own/late_write_clock.def CLOCK_TREE_SDC=tests/checks/stopped_write_clock.sdc \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/check_clock_tree.tcl > $(BUILD)/own/stopped_write_clock.log 2>&1
	grep -q "^FAIL no rising clock arrival at u_ram/wclk at slow" $(BUILD)/own/stopped_write_clock.log
	@echo "the own checks fail on their bad cases"

# Four-state reset check of the RTL
xcheck:
	tools/xcheck.sh

# Sign-off tool: lock, design, bench, coverage and mutants
signoff-design:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/design

# Reference model: the write-back keeps unapplied tail taps bounded
check-model:
	python3 tests/model/unapplied_taps.py

# Unit benches of the RTL
UNIT_BUILD := $(CURDIR)/$(BUILD)/unit
check-units:
	BUILD=$(UNIT_BUILD)/adapt_fft tests/unit/adapt_fft/run.sh
	BUILD=$(UNIT_BUILD)/adapt TAPS=$(TAIL_TAPS) tests/unit/adapt/run.sh
	BUILD=$(UNIT_BUILD)/tail TAPS=$(TAIL_TAPS) tests/unit/tail/run.sh
	BUILD=$(UNIT_BUILD)/intake tests/unit/intake/run.sh
	BUILD=$(UNIT_BUILD)/status tests/unit/status/run.sh
	mkdir -p $(UNIT_BUILD)/fft $(UNIT_BUILD)/bin_stage
	$(MAKE) -C tests/unit/fft run BUILD=$(UNIT_BUILD)/fft
	$(MAKE) -C tests/unit/bin_stage run BUILD=$(UNIT_BUILD)/bin_stage

include tests/unit/tail/tail.mk

# The test command: every step runs, and the last line counts them
# The patched sources and vectors are made first, then two lanes run side by
# side: the benches, proofs and own checks of the RTL, and the layout with
# the early sign-off of every level. Neither lane writes what the other reads.
CHECK_SOURCES = $(ECO_SRC)/ready $(ECO_CASES)/ready $(T4_SRC)/ready $(T4_CASES)/ready $(T4ECO_SRC)/ready \
  $(T4ECO_CASES)/ready $(GRADE_SRC)/ready
CHECK_RTL_STEPS := signoff-design check-model check-units xcheck gating formal check-own-fails eco-design eco-gating \
  t4-design check-t4-bench-fails t4-formal t4eco-design check-t4eco-bench-fails check-t4eco-mutants \
  check-t4eco-mutants-fails check-status-applied check-status-applied-fails grade-design
CHECK_LAYOUT_STEPS := place equivalence early check-floorplan check-vt eco-early t4eco-early grade-early

check:
	@$(MAKE) --no-print-directory check-sources > $(BUILD)/check_sources.log 2>&1 || \
	  { tail -30 $(BUILD)/check_sources.log; echo "the patched sources could not be made"; echo "0 passed, 1 failed"; exit 1; }
	@scripts/run_checks.sh $(BUILD)/check "$(CHECK_RTL_STEPS)" "$(CHECK_LAYOUT_STEPS)"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(STAMPS) $(EQ_DIR) $(BUILD)/signoff $(BUILD)/eco

# Layout after placement, and the hand-off views
include flow/route.mk
include flow/handoff.mk
include flow/integration.mk
include flow/picture.mk
include flow/hold.mk
include flow/eco.mk
include flow/derivative.mk
include flow/t4eco.mk
include flow/grade.mk

check-sources: $(CHECK_SOURCES)

# Whole sign-off on the routed layout, with the own checks that it leaves out
# and the flow's timing against it, then the same for the ECO of release 1.3
# on that layout, for the four-tap derivative, for its metal-only ECO of
# release 1.5 and for its 1.1 GHz grade of release 1.6. One sign-off runs at
# a time.
SIGNOFF_FLAGS ?=
signoff: level-signoff
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory t4-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory t4eco-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) --no-print-directory grade-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# One level: the hand-off views are built first, for the sign-off's rebuilt check.
LEVEL_CHECKS ?= xcheck gating
level-signoff: gds check-clock-tree check-gating-timing check-scan check-floorplan check-vt $(LEVEL_CHECKS)
	$(MAKE) --no-print-directory handoff-views
	python3 scripts/check_vt_share.py $(FLOW_RESULTS)/6_final.def
	signoff run $(SIGNOFF) --out $(BUILD)/signoff/full -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-correlation

eco-signoff: eco-gds eco-check-edits eco-check-clock-tree eco-check-gating-timing eco-check-scan eco-check-floorplan eco-check-vt \
  eco-xcheck eco-gating
	$(MAKE) --no-print-directory eco-handoff-views
	signoff run $(ECO_SIGNOFF) --out $(BUILD)/signoff/eco_full -j 4 $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-check-correlation

signoff-record: SIGNOFF_FLAGS += --record
signoff-record: signoff
