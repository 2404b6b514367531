# Figures of the routed block for the integration notes: the pin table of the
# hand-off abstract and the power at idle.

.PHONY: pin-table idle-power workload-power gated-sinks

# Pin table
PIN_TABLE ?= doc/pin_table.rst
PIN_TABLE_VERILOG ?= rtl/req_engine.v

$(PIN_TABLE): $(HANDOFF)/$(TOP).lef scripts/pin_table.py $(PIN_TABLE_VERILOG)
	python3 scripts/pin_table.py $< --cell $(TOP) --verilog $(PIN_TABLE_VERILOG) --output $@

pin-table: $(PIN_TABLE)

# Idle activity of the final netlist
# The bench runs one segment and then offers nothing. Its window of cell pin
# activity is what the power at idle is computed from. Like the hand-off
# views, these targets take the routed layout as it is and never rebuild it.
IDLE_DIR := $(BUILD)/idle
IDLE_BENCH ?= tests/power/idle_power_tb.sv
IDLE_SOURCES := $(IDLE_BENCH) $(foreach m,$(MEMORY_LIBS),models/$(basename $(notdir $(m))).v)
POWER_PERIOD_NS ?= 1.0

ifdef idle_simulation
$(IDLE_DIR)/idle.vcd: $(HANDOFF_WORK)/routed.sha $(IDLE_SOURCES) $(SCAN_DIR)/cells.f
	mkdir -p $(IDLE_DIR)
	rm -f $@
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(IDLE_SOURCES) $(ROUTED_RESULTS)/6_final.v) > $(IDLE_DIR)/idle.f
	$(call idle_simulation,$(IDLE_DIR)/idle.f,+vcd=$@ +period_ns=$(POWER_PERIOD_NS),$(IDLE_DIR)/simulation.log); \
	  status=$$?; grep -hi "idle window\|error" $(IDLE_DIR)/simulation.log; test $$status -eq 0 -a -s $@
else
$(IDLE_DIR)/idle.vcd:
	@echo "FAIL idle power: no simulator command for the idle activity (idle_simulation)"; exit 1
endif

# Idle power at the typical corner
POWER_MEMORIES ?= 6
idle_libs = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))) $(MEMORY_LIBS)

$(IDLE_DIR)/power.log: $(IDLE_DIR)/idle.vcd scripts/activity_power.tcl scripts/power_units.py
	POWER_NETLIST=$(ROUTED_RESULTS)/6_final.v POWER_SPEF=$(ROUTED_RESULTS)/6_final.spef POWER_ACTIVITY=$< \
	  POWER_SCOPE=idle_power_tb/dut POWER_TOP=$(TOP) POWER_LIBS="$(idle_libs)" POWER_INSTANCES=$(IDLE_DIR)/instances.txt \
	  POWER_TITLE="idle power" POWER_PERIOD_NS=$(POWER_PERIOD_NS) sta -exit -no_splash scripts/activity_power.tcl > $@.partial 2>&1; \
	  status=$$?; grep -h "^idle power\|^FAIL" $@.partial; test $$status -eq 0
	python3 scripts/power_units.py $(IDLE_DIR)/instances.txt --def $(ROUTED_RESULTS)/6_final.def --memories $(POWER_MEMORIES) --title "idle power" \
	  > $(IDLE_DIR)/units.txt
	cat $(IDLE_DIR)/units.txt
	mv $@.partial $@

idle-power: $(IDLE_DIR)/power.log

# Workload activity of the final netlist
# The locked testbench's workload run, on the routed netlist, with the cell
# pins' activity over the whole run. It gives the breakdown by unit that the
# sign-off's power check does not; its total leaves out the stated memory
# power that the sign-off adds.
WORKLOAD_DIR := $(BUILD)/workload
WORKLOAD_BENCH ?= tb/req_engine_tb.sv

ifdef workload_simulation
$(WORKLOAD_DIR)/activity.saif: $(HANDOFF_WORK)/routed.sha $(WORKLOAD_BENCH) $(SCAN_DIR)/cells.f
	mkdir -p $(WORKLOAD_DIR)
	rm -f $@
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(WORKLOAD_BENCH) $(foreach m,$(MEMORY_LIBS),models/$(basename $(notdir $(m))).v) $(ROUTED_RESULTS)/6_final.v) \
	  > $(WORKLOAD_DIR)/workload.f
	$(call workload_simulation,$(WORKLOAD_DIR)/workload.f,$@,$(WORKLOAD_DIR)/simulation.log); \
	  status=$$?; tail -4 $(WORKLOAD_DIR)/simulation.log; test $$status -eq 0 -a -s $@
	grep -q "^BENCH PASS" $(WORKLOAD_DIR)/simulation.log
else
$(WORKLOAD_DIR)/activity.saif:
	@echo "FAIL workload power: no simulator command for the workload activity (workload_simulation)"; exit 1
endif

$(WORKLOAD_DIR)/power.log: $(WORKLOAD_DIR)/activity.saif scripts/activity_power.tcl scripts/power_units.py
	POWER_NETLIST=$(ROUTED_RESULTS)/6_final.v POWER_SPEF=$(ROUTED_RESULTS)/6_final.spef POWER_ACTIVITY=$< \
	  POWER_SCOPE=req_engine_tb/dut POWER_TOP=$(TOP) POWER_LIBS="$(idle_libs)" POWER_INSTANCES=$(WORKLOAD_DIR)/instances.txt \
	  POWER_TITLE="workload power" POWER_PERIOD_NS=$(POWER_PERIOD_NS) sta -exit -no_splash scripts/activity_power.tcl > $@.partial 2>&1; \
	  status=$$?; grep -h "^workload power\|^FAIL" $@.partial; test $$status -eq 0
	python3 scripts/power_units.py $(WORKLOAD_DIR)/instances.txt --def $(ROUTED_RESULTS)/6_final.def --memories $(POWER_MEMORIES) --title "workload power" \
	  > $(WORKLOAD_DIR)/units.txt
	cat $(WORKLOAD_DIR)/units.txt
	mv $@.partial $@

workload-power: $(WORKLOAD_DIR)/power.log

# Clock gates of the routed layout and the sinks behind each
gated-sinks: $(FLOW_RESULTS)/6_final.def
	python3 scripts/gated_sinks.py $< | tail -1

