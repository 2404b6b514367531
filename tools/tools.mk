# Tool commands behind the Makefile's targets. The Makefile names steps only;
# which program runs each step is set here.

SYNTHESIS   := gatesyn
LAYOUT      := $(shell command -v laypnr)
EQUIVALENCE := eqcheck

# Synthesis
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="TAIL_TAPS=$(TAIL_TAPS)" SYNTH_VTS="$(SYNTH_VTS)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# Layout on the flow scripts
LAYOUT_ARGS := OPENROAD_EXE=$(LAYOUT)

# Timer settings of the layout tool for the hand-off views
LAYOUT_VIEW_SETTINGS := tools/view_timing.tcl

# A constraint that names nothing only warns in the layout tool, so its log
# is searched for the warning.
LAYOUT_UNMATCHED := STA-0337|STA-0338|STA-0339|STA-0340|STA-0341|STA-0349|not found

define layout_log_check
	! grep -E -H "$(LAYOUT_UNMATCHED)" $(1) || (echo "a constraint matches nothing"; exit 1)
endef

# Equivalence of the placed netlist with the RTL
# Scan outputs come off both sides, and scan_en is held low.
EQ_DIR := $(BUILD)/eqcheck
$(EQ_DIR)/pass: $(FLOW_RESULTS)/3_place.v $(STAMPS)/synth.sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) -G TAIL_TAPS=$(TAIL_TAPS) $(foreach l,$(EQ_LIBS) $(MEMORY_LIBS),--lib $(l)) \
	  --remove-port scan_out --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r",\s*scan_out\s*\)", ")", re.sub(r"\bscan_out\s*,\s*", "", text, count=1), count=1); \
	  print(re.sub(r"\boutput(\s+\[7:0\])?\s+scan_out;", r"wire\1 scan_out;", text), end="")' \
	  $(FLOW_RESULTS)/3_place.v > $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach l,$(EQ_LIBS) $(MEMORY_LIBS),'$(abspath $(l))'))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -q '^x ' $(EQ_DIR)/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 16" \
	  "hints: ['in/stages']" \
	  "ignored_cells: [$(TAP_CELL)]" \
	  "budget_wall_s: 900" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; test $$status -eq 0
	touch $@
