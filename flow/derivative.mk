# Release 1.4: the four-tap derivative req_engine_t4. The patches of release
# 1.3 and of t4/ go to a copy of the RTL and the testbenches, and the whole
# flow runs on that copy in a build folder of its own, with the settings of
# t4/config.mk on top of the engine's.

.PHONY: t4-sources t4-design t4-signoff

ifndef DERIVATIVE

T4        := $(BUILD)/t4
T4_SRC    := $(T4)/src
T4_CASES  := $(T4)/cases
T4_TOP    := req_engine_t4
T4_RTL    := $(patsubst $(T4_SRC)/rtl/req_engine.v,$(T4_SRC)/rtl/$(T4_TOP).v,$(patsubst rtl/%,$(T4_SRC)/rtl/%,$(RTL_FILES)))
T4_SIGNOFF := signoff/req_engine_t4.toml

# Patched copy
T4_PATCHES := $(wildcard t4/*.patch)
T4_SOURCE_INPUTS := $(ECO_SOURCE_INPUTS) tests/xcheck/req_engine_xcheck.sv tests/scan/scan_shift_tb.sv \
  tests/power/idle_power_tb.sv $(T4_PATCHES)

$(T4)/stamps/sources.sha: $(T4_SOURCE_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call stamp,sources)

$(T4_SRC)/ready: $(T4)/stamps/sources.sha
	rm -rf $(T4_SRC)
	mkdir -p $(T4_SRC)/tb $(T4_SRC)/tests/gating $(T4_SRC)/tests/xcheck
	cp -r rtl $(T4_SRC)/rtl
	cp tb/req_engine_tb.sv $(T4_SRC)/tb/
	cp tests/gating/req_gating_tb.sv $(T4_SRC)/tests/gating/
	cp tests/xcheck/req_engine_xcheck.sv $(T4_SRC)/tests/xcheck/
	mkdir -p $(T4_SRC)/tests/scan $(T4_SRC)/tests/power
	sed 's/^\( *\)req_engine dut /\1$(T4_TOP) dut /' tests/scan/scan_shift_tb.sv > $(T4_SRC)/tests/scan/scan_shift_tb.sv
	sed 's/^\( *\)req_engine dut /\1$(T4_TOP) dut /' tests/power/idle_power_tb.sv > $(T4_SRC)/tests/power/idle_power_tb.sv
	grep -q "$(T4_TOP) dut" $(T4_SRC)/tests/scan/scan_shift_tb.sv
	grep -q "$(T4_TOP) dut" $(T4_SRC)/tests/power/idle_power_tb.sv
	patch -s -p1 -d $(T4_SRC) < eco/rtl.patch
	patch -s -p1 -d $(T4_SRC) < eco/tb.patch
	patch -s -p1 -d $(T4_SRC) < eco/gating.patch
	mv $(T4_SRC)/rtl/req_engine.v $(T4_SRC)/rtl/$(T4_TOP).v
	for file in $(T4_PATCHES); do patch -s -p1 -d $(T4_SRC) < $$file || exit 1; done
	touch $@

$(T4)/stamps/cases.sha: $(wildcard model/*.py) tests/cases/generate.py FORCE
	@mkdir -p $(@D)
	$(call stamp,cases)

$(T4_CASES)/ready: $(T4)/stamps/cases.sha
	rm -rf $(T4_CASES)
	python3 tests/cases/generate.py --release 1.3 --taps 4 --out $(T4_CASES) --jobs $(THREADS) > $(T4)/cases.log
	touch $@

t4-sources: $(T4_SRC)/ready $(T4_CASES)/ready

# The engine's targets, run on the copy
T4_MAKE = $(MAKE) --no-print-directory DERIVATIVE=t4 BUILD=$(T4) TOP=$(T4_TOP) TAIL_TAPS=4 RTL_FILES="$(T4_RTL)" \
  FLOW_CONFIG=t4/config.mk SIGNOFF=$(T4_SIGNOFF) DERIVATIVE_FLOORPLAN_INPUTS="t4/config.mk flow/pins.tcl" \
  DERIVATIVE_PLACE_INPUTS="t4/config.mk flow/spare_cells.tcl" \
  SCAN_BENCH=$(T4_SRC)/tests/scan/scan_shift_tb.sv IDLE_BENCH=$(T4_SRC)/tests/power/idle_power_tb.sv \
  WORKLOAD_BENCH=$(T4_SRC)/tb/req_engine_tb.sv WORKLOAD_PLUSARGS=+cases=$(T4_CASES) VIEWS_DIR=views/t4 POWER_MEMORIES=8 \
  PICTURE_OUT=doc/images/routed_t4.png PICTURE_FLAGS=--mark-spares PIN_TABLE=doc/pin_table_t4.rst \
  PIN_TABLE_VERILOG=$(T4_SRC)/rtl/$(T4_TOP).v WORST_PATHS_EXCERPT=runs/excerpts/worst_paths_t4.rst

# Any target of the engine on the derivative, for example t4-place or t4-gds
t4-%: $(T4_SRC)/ready FORCE
	$(T4_MAKE) $*

# Sign-off tool on the copy: lock, design, bench and mutants
t4-design: $(T4_SRC)/ready $(T4_CASES)/ready
	signoff run $(T4_SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/t4_design

# Whole sign-off of the derivative's layout, with the own checks
t4-signoff: $(T4_SRC)/ready $(T4_CASES)/ready t4-xcheck t4-gating t4-formal
	$(T4_MAKE) level-signoff LEVEL_CHECKS="check-spares check-spares-fails" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

include tests/t4.mk

else

# Spare cells against the plan: 8 x 5 clusters of the same mix, inputs tied,
# outputs open, every row point within 30 um of a cluster
SPARE_LEFS := $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(MEMORY_LIBS))
SPARE_CHECK = python3 scripts/check_spares.py --lef $(SPARE_LEFS) --columns 8 --rows 5 --reach 30

check-spares: $(FLOW_RESULTS)/6_final.def
	$(SPARE_CHECK) $< > $(BUILD)/spares.txt; status=$$?; grep "^FAIL" $(BUILD)/spares.txt; tail -1 $(BUILD)/spares.txt; \
	  test $$status -eq 0

# The check must fail on the layout with one cluster taken out.
check-spares-fails: $(FLOW_RESULTS)/6_final.def
	sed '/^ *- spare_3_2_[^ ]* [^ ]* .*;$$/d' $< > $(BUILD)/spares_missing.def
	! $(SPARE_CHECK) $(BUILD)/spares_missing.def > $(BUILD)/spares_missing.txt 2>&1
	grep -h "^FAIL spare cells: cluster spare_3_2 missing" $(BUILD)/spares_missing.txt

endif
