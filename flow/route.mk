# Layout after placement: clock tree, routing, ECO, fill and GDS

.PHONY: cts global-route detail-route eco final gds route check-clock-tree check-scan check-route-fails check-correlation check-gating-timing

include tools/route.mk

# Clock tree
# The clock buffers are SLVT. Timing is repaired in the hook after the tree,
# once the constraints have been read again with the tree in place.
ROUTE_SETTINGS := \
  PRE_CTS_TCL=$(CURDIR)/flow/cts.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/post_cts.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  CTS_BUF_LIST="BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL" \
  FUNCTIONAL_SDC=$(CURDIR)/$(FUNC_SDC)

# Timing repair, in ps
# Routed hold keeps 2 ps beyond the uncertainty. Timed in a top with its clock
# spine shared up to clk and CRPR on, hold between registers read the same as
# the block alone (make top-hold), and the flow read hold within 1.3 ps of
# sign-off (runs/timing_correlation.rst). The repairs before routing aim 4 ps
# further, which is what the estimates there read better than the routed
# extraction at 99% of the flop inputs. The memories' inputs read up to 19 ps
# better, so their clock pins get a hold uncertainty of 10 + 16 ps for those
# repairs (runs/hold_before_routing.rst). Registers that capture from the
# data and scan inputs get 10 + 8 ps in the ECO, which keeps the routed margin
# of release 1.0 on the port paths, whose hold in a top depends on its clock
# spine (runs/hold_recovery.rst).
ROUTE_SETTINGS += SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=6 MEMORY_HOLD_UNCERTAINTY=26 PORT_HOLD_UNCERTAINTY=18 \
  ECO_HOLD_MARGIN=2

# Routed parasitics
# Routed timing reads parasitics from the open extractor, as sign-off does.
ROUTE_SETTINGS += EXTRACT_EXE=$(shell command -v openroad)

# Global route
ROUTE_SETTINGS += \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_setup.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/route_global.tcl

# Detailed route
ROUTE_SETTINGS += POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_detail.tcl

# Final report
ROUTE_SETTINGS += \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_report.tcl \
  POST_FINAL_REPORT_TCL=$(CURDIR)/flow/final_timing.tcl

ROUTE_FLOW = $(FLOW) $(ROUTE_SETTINGS)

# Each stage starts from the one before it and clears what came after.
$(STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl flow/route_report.tcl \
  flow/memory_hold.tcl $(FUNC_SDC) FORCE
	$(call stamp,$(ROUTE_SETTINGS) $(DONT_USE))

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(FLOW_RESULTS)/[456]_* $(FLOW_LOGS)/[456]_* $(call later_stamps,global_route detail_route eco)
	$(ROUTE_FLOW) do-cts
	$(call layout_log_check,$(FLOW_LOGS)/4_*.log)
	grep -h "FLW-094[0-7]" $(FLOW_LOGS)/4_1_cts.log

$(STAMPS)/global_route.sha: $(FLOW_RESULTS)/4_cts.odb flow/route_setup.tcl flow/route_pin_vias.tcl flow/route_global.tcl \
  flow/memory_hold.tcl flow/route_report.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

# The router writes its congestion report only while an edge is over, so an
# old one is removed first.
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.sha
	rm -f $(FLOW_RESULTS)/[56]_* $(FLOW_LOGS)/[56]_* $(FLOW_REPORTS)/congestion*.rpt $(call later_stamps,detail_route eco)
	$(ROUTE_FLOW) do-5_1_grt
	$(call layout_log_check,$(FLOW_LOGS)/5_1_*.log)
	grep -h "FLW-0941" $(FLOW_LOGS)/5_1_grt.log

$(STAMPS)/detail_route.sha: $(FLOW_RESULTS)/5_1_grt.odb flow/route_detail.tcl flow/route_pin_vias.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(FLOW_RESULTS)/5_2_route.odb: $(STAMPS)/detail_route.sha
	rm -f $(FLOW_RESULTS)/5_[2-9]* $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_[2-9]* $(FLOW_LOGS)/6_* $(call later_stamps,eco)
	$(ROUTE_FLOW) do-5_2_route do-5_3_fillcell

# ECO on the routed database
$(STAMPS)/eco.sha: $(FLOW_RESULTS)/5_2_route.odb flow/eco.tcl flow/route_pin_vias.tcl flow/route_report.tcl flow/extract.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	rm -f $(FLOW_RESULTS)/5_route* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_4_* $(FLOW_LOGS)/6_*
	$(ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	grep -h "FLW-09[45]" $(FLOW_LOGS)/5_4_eco.log

# Fill, final netlist and DEF, GDS
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb flow/final_report.tcl flow/final_timing.tcl flow/extract.tcl
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*
	$(ROUTE_FLOW) do-finish
	grep -h "FLW-0941" $(FLOW_LOGS)/6_report.log

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(ROUTE_FLOW) do-gds

$(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.def

cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
detail-route: $(FLOW_RESULTS)/5_2_route.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.def
gds route: $(FLOW_RESULTS)/6_final.gds

# Clock tree on the routed layout, in both modes
SHIFT_SDC := constraints/req_engine_shift.sdc
CLOCK_CHECK = CLOCK_TREE_DEF=$(FLOW_RESULTS)/6_final.def $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl

check-clock-tree: $(FLOW_RESULTS)/6_final.def
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CLOCK_TREE_SDC=$$sdc $(CLOCK_CHECK) > $(BUILD)/clock_tree_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep -h "sinks\|clock pins\|FAIL\|checks\|no clock slew" $(BUILD)/clock_tree_$$(basename $$sdc .sdc).log; \
	  test $$status -eq 0 || exit 1; \
	done

# Scan shift on the final netlist
# The kit ships RVT cell models only, so copies for L and SL are made at run
# time. The second copy leaves out the primitives, which the first defines.
SCAN_DIR := $(BUILD)/scan
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv
SCAN_SOURCES := $(SCAN_BENCH) $(foreach m,$(MEMORY_LIBS),models/$(basename $(notdir $(m))).v)
SCAN_CHAINS = $$(sed -n 's/.*Chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' $(FLOW_LOGS)/3_1_place_gp_skip_io.log | sort -u)

$(SCAN_DIR)/cells.f:
	mkdir -p $(SCAN_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/asap7sc7p5t_*.v > $(SCAN_DIR)/cells_L.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS)/asap7sc7p5t_*.v > $(SCAN_DIR)/cells_SL.v
	printf '%s\n' $(abspath $(SCAN_DIR))/cells_L.v $(abspath $(SCAN_DIR))/cells_SL.v > $@

$(SCAN_DIR)/pass: $(FLOW_RESULTS)/6_final.v $(SCAN_SOURCES) $(SCAN_DIR)/cells.f
	rm -f $@
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(SCAN_SOURCES) $<) > $(SCAN_DIR)/final.f
	$(call scan_simulation,$(SCAN_DIR)/final.f,$(SCAN_CHAINS),$(SCAN_DIR)/final.log); \
	  status=$$?; grep -h "chain\|differ\|every" $(SCAN_DIR)/final.log; test $$status -eq 0
	touch $@

check-scan: $(SCAN_DIR)/pass

# Each own check must fail on a bad case: tighter clock limits, and a chain
# cut at its scan input.
check-route-fails: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(SCAN_DIR)/cells.f
	! CLOCK_TREE_SDC=$(FUNC_SDC) INSERTION_MAX_PS=200 SKEW_MAX_PS=10 $(CLOCK_CHECK) > $(BUILD)/clock_tree_tight.log 2>&1
	grep -h FAIL $(BUILD)/clock_tree_tight.log
	sed "s/(scan_in\[3\])/(1'b0)/" $(FLOW_RESULTS)/6_final.v > $(SCAN_DIR)/broken.v
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(SCAN_SOURCES) $(SCAN_DIR)/broken.v) > $(SCAN_DIR)/broken.f
	! $(call scan_simulation,$(SCAN_DIR)/broken.f,$(SCAN_CHAINS),$(SCAN_DIR)/broken.log)
	grep -h "differ" $(SCAN_DIR)/broken.log
	! GATING_CORNER=SS GATING_LIBS="$(call correlation_libs,SS)" GATING_SDC=tests/checks/untimed_gates.sdc \
	  GATING_ODB=$(FLOW_RESULTS)/6_final.odb GATING_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/gating_timing.tcl > $(BUILD)/gating_timing_untimed.log 2>&1
	grep -h "^FAIL gating timing: setup: only 0 of" $(BUILD)/gating_timing_untimed.log
	@echo "the clock tree, scan and gating timing checks fail on their bad cases"

# Clock gate enables at SS and FF
# The enable flop to the gate's ENA pin, against the gate's own clock, on the
# final SPEF. Every gate must be timed.
GATING_TIMING_DIR := $(BUILD)/gating_timing

$(GATING_TIMING_DIR)/%.log: $(FLOW_RESULTS)/6_final.def scripts/gating_timing.tcl $(FUNC_SDC)
	@mkdir -p $(GATING_TIMING_DIR)
	GATING_CORNER=$* GATING_LIBS="$(call correlation_libs,$*)" GATING_SDC=$(GATING_SDC) \
	  GATING_ODB=$(FLOW_RESULTS)/6_final.odb GATING_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/gating_timing.tcl > $@.partial 2>&1; \
	  status=$$?; grep -h "^gating\|^FAIL" $@.partial; test $$status -eq 0
	mv $@.partial $@

GATING_SDC ?= $(FUNC_SDC)
check-gating-timing: $(GATING_TIMING_DIR)/SS.log $(GATING_TIMING_DIR)/FF.log

# Flow's final timing against the sign-off run's
# One timer session for each mode and corner, on the final SPEF, as sign-off
# times them. It fails where a worst slack differs by more than 2 ps.
CORRELATION_DIR := $(BUILD)/correlation
CORRELATION_RUN ?= $(BUILD)/signoff/full
correlation_libs = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))) $(MEMORY_LIBS)
CORRELATION_LOGS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CORRELATION_DIR)/$(mode)_$(corner).log))

$(CORRELATION_DIR)/%.log: $(FLOW_RESULTS)/6_final.def scripts/timing_correlation.tcl
	@mkdir -p $(CORRELATION_DIR)
	CORRELATION_MODE=$(firstword $(subst _, ,$*)) CORRELATION_LIBS="$(call correlation_libs,$(lastword $(subst _, ,$*)))" \
	  CORRELATION_ODB=$(FLOW_RESULTS)/6_final.odb CORRELATION_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  CORRELATION_SDC=$(if $(filter func,$(firstword $(subst _, ,$*))),$(FUNC_SDC),$(SHIFT_SDC)) \
	  $(LAYOUT) -exit -no_splash -threads 4 scripts/timing_correlation.tcl > $@.partial 2>&1 \
	  || (tail -5 $@.partial; exit 1)
	mv $@.partial $@

check-correlation: $(CORRELATION_LOGS)
	python3 scripts/timing_correlation.py $(CORRELATION_RUN) $(CORRELATION_LOGS) --table $(CORRELATION_DIR)/table.rst
