# Hold need of a layout, and hold of the routed block as the top times it

.PHONY: hold-breakdown top-hold check-hold-fails

# Like the hand-off views, these read the layout as it is and never rebuild
# it. HOLD_STAGE names the flow's result: 6_final reads its SPEF, an earlier
# stage the estimate of global routing (5_1_grt) or placement (4_cts).
HOLD_DIR        := $(BUILD)/hold
HOLD_STAGE      ?= 6_final
HOLD_PARASITICS ?= $(if $(filter 6_final,$(HOLD_STAGE)),$(FLOW_RESULTS)/6_final.spef,$(if $(filter 4_cts,$(HOLD_STAGE)),placement,global_routing))
HOLD_SEQ_LIBS   := $(foreach vt,$(SYNTH_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_*.lib*))

hold-breakdown:
	@test -f $(FLOW_RESULTS)/$(HOLD_STAGE).odb || { echo "FAIL hold breakdown: no $(HOLD_STAGE).odb, run the flow first"; exit 1; }
	@mkdir -p $(HOLD_DIR)/$(HOLD_STAGE)
	PLATFORM_DIR=$(PLATFORM_DIR) BREAKDOWN_LIBS="$(call correlation_libs,FF)" BREAKDOWN_ODB=$(FLOW_RESULTS)/$(HOLD_STAGE).odb \
	  BREAKDOWN_PARASITICS=$(HOLD_PARASITICS) BREAKDOWN_SDC=$(FUNC_SDC) BREAKDOWN_DIR=$(HOLD_DIR)/$(HOLD_STAGE) \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/hold_breakdown.tcl > $(HOLD_DIR)/$(HOLD_STAGE)/tables.log 2>&1 \
	  || (tail -5 $(HOLD_DIR)/$(HOLD_STAGE)/tables.log; exit 1)
	python3 scripts/hold_breakdown.py $(HOLD_DIR)/$(HOLD_STAGE) --liberty $(HOLD_SEQ_LIBS) \
	  --label "$(HOLD_STAGE) at FF" > $(HOLD_DIR)/$(HOLD_STAGE).txt; \
	  status=$$?; cat $(HOLD_DIR)/$(HOLD_STAGE).txt; test $$status -eq 0

# Top-level hold
# The routed netlist and SPEF under a wrapper whose clock spine is common to
# every register, one session a corner.
TOP_HOLD_NETLIST ?= $(FLOW_RESULTS)/6_final.v
TOP_HOLD_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
top_hold = TOP_HOLD_LIBS="$(call correlation_libs,$(1))" TOP_HOLD_NETLIST=$(2) TOP_HOLD_SPEF=$(TOP_HOLD_SPEF) \
  TOP_HOLD_SDC=$(FUNC_SDC) TOP_HOLD_CELL=$(TOP) TOP_HOLD_DIR=$(HOLD_DIR)/top TOP_HOLD_CORNER=$(1) \
  $(LAYOUT) -exit -no_splash -threads $(THREADS) scripts/top_hold.tcl

define top_hold_corner
	$(call top_hold,$(1),$(TOP_HOLD_NETLIST)) > $(HOLD_DIR)/top/$(1).log 2>&1; \
	  status=$$?; grep -h "^top hold\|^FAIL" $(HOLD_DIR)/top/$(1).log; test $$status -eq 0
endef

top-hold:
	@mkdir -p $(HOLD_DIR)/top
	$(call top_hold_corner,SS)
	$(call top_hold_corner,FF)

# Each must fail on a bad case: a table cut short, and a netlist without a
# clock port.
check-hold-fails:
	@mkdir -p $(HOLD_DIR)/top
	! python3 scripts/hold_breakdown.py tests/checks/truncated_breakdown > $(HOLD_DIR)/truncated_breakdown.log 2>&1
	grep -h "^FAIL hold breakdown: .*endpoints.tsv:4: can't read the row" $(HOLD_DIR)/truncated_breakdown.log
	! $(call top_hold,FF,tests/checks/unclocked_netlist.v) > $(HOLD_DIR)/unclocked_netlist.log 2>&1
	grep -h "^FAIL top hold: the netlist of $(TOP) has no clk port" $(HOLD_DIR)/unclocked_netlist.log
	@echo "the hold breakdown and top hold fail on their bad cases"
