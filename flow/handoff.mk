# Hand-off views of the routed block for chip integration: GDS, netlist,
# SPEF, an SDC for each mode, LEF abstract and Liberty at SS and FF, with
# their checks.

.PHONY: handoff handoff-views views check-handoff-fails

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := SS FF
HANDOFF_MODES   := func shift
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full

# Constraints of each mode, and the ports that a mode holds constant
HANDOFF_MODE_SDC_func  := $(FUNC_SDC)
HANDOFF_MODE_SDC_shift := $(SHIFT_SDC)
HANDOFF_HELD_func  :=
HANDOFF_HELD_shift := scan_en

# The views follow the bytes of the routed layout. They don't rebuild it:
# run make gds first. ROUTED_RESULTS can name the results of another layout
# of the same block.
ROUTED_RESULTS ?= $(FLOW_RESULTS)
ROUTED := $(foreach suffix,odb def v sdc gds,$(ROUTED_RESULTS)/6_final.$(suffix))

$(HANDOFF_WORK)/routed.sha: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(ROUTED); do test -f $$file || { echo "$$file is missing: make gds first"; exit 1; }; done
	@sha256sum $(ROUTED) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): routed layout changed"; fi

# Libraries of a corner
# The memories have typical views only, loaded at both corners.
handoff_libs = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))) $(MEMORY_LIBS)

# Layout copies
$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/routed.sha
	cp $(ROUTED_RESULTS)/6_final.gds $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_WORK)/routed.sha
	cp $(ROUTED_RESULTS)/6_final.v $@

# Parasitics
# The open extractor reads the routed DEF with the platform's rules, as the
# flow's routed timing and sign-off do. The layout tool's own extraction read
# 11% more wire capacitance than sign-off's. The rules hold one model, so SS
# and FF get the same SPEF.
HANDOFF_EXTRACT := $(patsubst EXTRACT_EXE=%,%,$(filter EXTRACT_EXE=%,$(ROUTE_SETTINGS)))
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS := $(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_MEMORY_LEFS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(MEMORY_LIBS))
HANDOFF_RULES := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)

$(HANDOFF_SPEFS) &: $(HANDOFF_WORK)/routed.sha flow/extract.tcl
	@test -x "$(HANDOFF_EXTRACT)" || { echo "no extractor in EXTRACT_EXE"; exit 1; }
	@for file in $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS) $(HANDOFF_MEMORY_LEFS) $(HANDOFF_RULES); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; done
	rm -f $(HANDOFF_SPEFS)
	TECH_LEF=$(HANDOFF_TECH_LEF) SC_LEF="$(HANDOFF_CELL_LEFS)" ADDITIONAL_LEFS="$(HANDOFF_MEMORY_LEFS)" \
	  SET_RC_TCL=$(word 1,$(HANDOFF_RULES)) RCX_RULES=$(word 2,$(HANDOFF_RULES)) \
	  EXTRACT_DEF=$(ROUTED_RESULTS)/6_final.def EXTRACT_SPEF=$(HANDOFF_WORK)/routed.spef \
	  $(HANDOFF_EXTRACT) -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/extract.log; exit 1)
	grep -h "RCX-0045" $(HANDOFF_WORK)/extract.log
	for spef in $(HANDOFF_SPEFS); do cp $(HANDOFF_WORK)/routed.spef $$spef; done
	rm $(HANDOFF_WORK)/routed.spef

# Abstract
$(HANDOFF_WORK)/$(TOP).lef: $(HANDOFF_WORK)/routed.sha flow/handoff_abstract.tcl
	HANDOFF_ODB=$(ROUTED_RESULTS)/6_final.odb HANDOFF_LEF=$@.partial \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	mv $@.partial $@

# Constraints for the views
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written without drivers. The layout left scan_en free, and so
# do the views: each corner has one view with the arcs of both modes, because
# the top's sign-off loads one Liberty a corner for every mode. Written with
# scan_en held high, a view differs only in having no arc on scan_en.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n "set_driving_cell" $@

# Liberty views, one session a corner
# The layout tool's own timer settings for them stand with the tools
# (LAYOUT_VIEW_SETTINGS), and without them its arcs are not sign-off's.
define handoff_view
$(HANDOFF_WORK)/$(TOP)_$(1).lib: $(HANDOFF_WORK)/routed.sha $(HANDOFF)/$(TOP)_$(1).spef \
  $(HANDOFF_WORK)/views.sdc flow/handoff_model.tcl $(LAYOUT_VIEW_SETTINGS)
	@test -f "$(LAYOUT_VIEW_SETTINGS)" || { echo "no timer settings for the views: LAYOUT_VIEW_SETTINGS is '$(LAYOUT_VIEW_SETTINGS)'"; exit 1; }
	HANDOFF_ODB=$(ROUTED_RESULTS)/6_final.odb LAYOUT_SCAN_FREE=1 HANDOFF_SETTINGS=$(LAYOUT_VIEW_SETTINGS) \
	  HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call handoff_libs,$(1))" \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(1).spef HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	  HANDOFF_LIBRARY=$(TOP)_$(1) HANDOFF_CELL=$(TOP) HANDOFF_LIB=$$@.partial \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1)
	grep -E "^worst slack| latency$$$$| skew$$$$" $(HANDOFF_WORK)/model_$(1).log
	mv $$@.partial $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

# Commit-ready views
# The layout tool's header names it and its version, so each view gets its
# own. A rebuild of the same layout gives the same bytes.
HANDOFF_TOOL_NAMES := $(SYNTHESIS) $(notdir $(LAYOUT)) $(EQUIVALENCE) $(SIMULATOR)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)

$(HANDOFF)/$(TOP).lef: $(HANDOFF_WORK)/$(TOP).lef scripts/handoff_view.py
	python3 scripts/handoff_view.py $< $@ --tools "$(HANDOFF_TOOL_NAMES)" \
	  --header "Abstract of the routed $(TOP), generated by make views"

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_WORK)/$(TOP)_%.lib scripts/handoff_view.py
	python3 scripts/handoff_view.py $< $@ --tools "$(HANDOFF_TOOL_NAMES)" \
	  --header "Timing view of the routed $(TOP) at $*, generated by make views"

handoff-views: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY)

# Hand-off constraints
# Each mode's SDC with the register of the port budgets written out. A
# hand-off SDC must not source or name a file of this machine.
HANDOFF_SDC_FOREIGN := (^|[[:space:]])source[[:space:]]|::env\(|(^|[[:space:]{"])/(opt|usr|var|work|tmp|home|root)/|at_mean_arrival|mean_clock_arrival|clock_tree_built
HANDOFF_SDC_func  := $(HANDOFF)/$(TOP).sdc
HANDOFF_SDC_shift := $(HANDOFF)/$(TOP)_shift.sdc
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode)))

define handoff_sdc
$(HANDOFF_SDC_$(1)): $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_MODE_SDC_$(1)) flow/handoff_sdc.tcl
	env -u LAYOUT_SCAN_FREE HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_CELL=$(TOP) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) \
	  HANDOFF_MODE_SDC=$(HANDOFF_MODE_SDC_$(1)) HANDOFF_SDC=$$@.partial \
	  sta -exit -no_splash flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1; \
	  status=$$$$?; grep -h "^reference pin\|^FAIL\|^Error" $(HANDOFF_WORK)/sdc_$(1).log; test $$$$status -eq 0 -a -s $$@.partial
	! grep -nE '$$(HANDOFF_SDC_FOREIGN)' $$@.partial
	mv $$@.partial $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Slack of the hand-off SDCs, one fresh session a mode and corner
HANDOFF_SLACK_LOGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slack/$(mode)_$(corner).log))

define handoff_slack
$(HANDOFF_WORK)/slack/$(1)_$(2).log: $(HANDOFF_SDC_$(1)) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef flow/handoff_slack.tcl
	@mkdir -p $$(@D)
	HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_CELL=$(TOP) \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(2).spef HANDOFF_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_MODE=$(1) \
	  sta -exit -no_splash flow/handoff_slack.tcl > $$@.partial 2>&1 || (tail -5 $$@.partial; exit 1)
	mv $$@.partial $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slack,$(mode),$(corner)))))

# Port timing of the views against the flat layout, in each mode
# The constraints are the mode's without drivers and budgets. Function keeps
# scan_en free, as the views were written, and shift holds it high.
# rst_n is bounded with the clock latency ignored, which no Liberty arc holds,
# so the flat side reports the share of the bound used, and both sides then
# drop it.
define handoff_ports_sdc
$(HANDOFF_WORK)/ports_$(1).sdc: $(HANDOFF_MODE_SDC_$(1))
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $$< | grep -v '\$$$$outside\|sdc\.tcl\|at_mean_arrival' > $$@
	! grep -n "outside\|set_driving_cell" $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_ports_sdc,$(mode))))

HANDOFF_PORTS_ENV = LAYOUT_SCAN_FREE=1 HANDOFF_CELL=$(TOP) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v \
  HANDOFF_MEMORIES="$(basename $(notdir $(MEMORY_LIBS)))" HANDOFF_BOUNDED=rst_n

define handoff_ports
$(HANDOFF_WORK)/ports_flat_$(1)_$(2).log: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef $(HANDOFF_WORK)/ports_$(1).sdc flow/handoff_ports.tcl
	$(HANDOFF_PORTS_ENV) HANDOFF_SDC=$(HANDOFF_WORK)/ports_$(1).sdc HANDOFF_HELD="$(HANDOFF_HELD_$(1))" \
	  HANDOFF_SIDE=flat HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(2).spef \
	  sta -exit -no_splash flow/handoff_ports.tcl > $$@.partial 2>&1 || (tail -5 $$@.partial; exit 1)
	mv $$@.partial $$@

$(HANDOFF_WORK)/ports_view_$(1)_$(2).log: $(HANDOFF)/$(TOP)_$(2).lib $(HANDOFF)/$(TOP).v $(HANDOFF_WORK)/ports_$(1).sdc flow/handoff_ports.tcl
	$(HANDOFF_PORTS_ENV) HANDOFF_SDC=$(HANDOFF_WORK)/ports_$(1).sdc HANDOFF_HELD="$(HANDOFF_HELD_$(1))" \
	  HANDOFF_SIDE=model HANDOFF_LIBS="$$< $(MEMORY_LIBS)" HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper_$(1)_$(2).v \
	  sta -exit -no_splash flow/handoff_ports.tcl > $$@.partial 2>&1 || (tail -5 $$@.partial; exit 1)
	mv $$@.partial $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_ports,$(mode),$(corner)))))

HANDOFF_PORT_LOGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/ports_flat_$(mode)_$(corner).log $(HANDOFF_WORK)/ports_view_$(mode)_$(corner).log))

port_case = --case $(1) $(3) $(HANDOFF_WORK)/ports_flat_$(1)_$(3).log $(HANDOFF_WORK)/ports_view_$(1)_$(2).log $(HANDOFF)/$(TOP)_$(2).lib

# $(1): pairs VIEW:FLAT of corners, each compared in every mode
port_timing = python3 scripts/port_timing.py \
  $(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(1),$(call port_case,$(mode),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))) \
  --sdc $(HANDOFF_WORK)/ports_func.sdc --layout $(ROUTED_RESULTS)/6_final.odb $(if $(LAYOUT_COMMIT),--commit $(LAYOUT_COMMIT))

$(HANDOFF)/port_timing.rst: $(HANDOFF_PORT_LOGS) $(HANDOFF_LIBERTY) scripts/port_timing.py
	$(call port_timing,$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(corner))) --table $@.partial
	mv $@.partial $@

# Views for the repository
# LAYOUT_COMMIT names the commit whose flow built the layout, where the
# checkout is not that commit.
VIEWS_DIR ?= views

views: handoff-views $(HANDOFF)/port_timing.rst
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY) $(HANDOFF)/port_timing.rst $(VIEWS_DIR)/

HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
  $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY)

# LEF against the DEF, Liberty read back
$(HANDOFF_WORK)/pass: $(HANDOFF_FILES) flow/handoff_check.tcl
	rm -f $@
	HANDOFF_LEF=$(HANDOFF)/$(TOP).lef HANDOFF_DEF=$(ROUTED_RESULTS)/6_final.def HANDOFF_CELL=$(TOP) \
	  HANDOFF_SS=$(filter %_SS.lib,$(HANDOFF_LIBERTY)) HANDOFF_FF=$(filter %_FF.lib,$(HANDOFF_LIBERTY)) \
	  sta -exit -no_splash flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; grep -v "^Warning\|^OpenSTA\|^Copyright\|^License\|^This is free\|^There is NO" $(HANDOFF_WORK)/check.log; test $$status -eq 0
	touch $@

# Every view and check; the slack is compared with the sign-off run in
# HANDOFF_SIGNOFF each time, since that run may be newer than the views.
# On the 1.2 layout it goes on to the views of the ECO layout of 1.3, of the
# four-tap derivative and of its ECO layout of 1.5.
handoff: $(HANDOFF_WORK)/pass $(HANDOFF_SLACK_LOGS) $(HANDOFF)/port_timing.rst
	python3 scripts/timing_correlation.py $(HANDOFF_SIGNOFF) $(HANDOFF_SLACK_LOGS) --table $(HANDOFF_WORK)/slack.rst
	$(MAKE) --no-print-directory check-handoff-fails
	@echo "hand-off views in $(HANDOFF)"
	$(if $(DERIVATIVE),,$(if $(filter $(FLOW_RESULTS),$(ROUTED_RESULTS)),$(MAKE) --no-print-directory eco-handoff))
	$(if $(DERIVATIVE),,$(if $(filter $(FLOW_RESULTS),$(ROUTED_RESULTS)),$(MAKE) --no-print-directory t4-handoff))
	$(if $(DERIVATIVE),,$(if $(filter $(FLOW_RESULTS),$(ROUTED_RESULTS)),$(MAKE) --no-print-directory t4eco-handoff))
	$(if $(DERIVATIVE),,$(if $(filter $(FLOW_RESULTS),$(ROUTED_RESULTS)),$(MAKE) --no-print-directory grade-handoff))

# Each hand-off check must fail on a bad case: an SDC that sources the
# sign-off's procedures, a doctored sign-off run (of function only), the SS
# and FF views swapped, and an SS view with the in_data[35] arcs of release
# 1.0, whose gates with two inputs on one net switched them together.
check-handoff-fails: $(HANDOFF_SLACK_LOGS) $(HANDOFF_PORT_LOGS) $(HANDOFF_LIBERTY) $(HANDOFF_WORK)/ports_func.sdc
	grep -nE '$(HANDOFF_SDC_FOREIGN)' tests/checks/handoff_sourced.sdc
	! python3 scripts/timing_correlation.py tests/checks/doctored_signoff $(filter $(HANDOFF_WORK)/slack/func_%,$(HANDOFF_SLACK_LOGS)) \
	  > $(HANDOFF_WORK)/doctored_signoff.log 2>&1
	grep -h "^FAIL timing correlation: .* differ by more than" $(HANDOFF_WORK)/doctored_signoff.log
	! $(call port_timing,FF:SS SS:FF) --table $(HANDOFF_WORK)/swapped_views.rst > $(HANDOFF_WORK)/swapped_views.log 2>&1
	grep -h "^FAIL port timing" $(HANDOFF_WORK)/swapped_views.log
	awk -f tests/checks/shared_net_inputs.awk $(HANDOFF_WORK)/ports_view_func_SS.log > $(HANDOFF_WORK)/shared_net_view.log
	! python3 scripts/port_timing.py --case func SS $(HANDOFF_WORK)/ports_flat_func_SS.log $(HANDOFF_WORK)/shared_net_view.log \
	  $(HANDOFF)/$(TOP)_SS.lib --sdc $(HANDOFF_WORK)/ports_func.sdc --layout $(ROUTED_RESULTS)/6_final.odb --commit bad-case \
	  --table $(HANDOFF_WORK)/shared_net.rst > $(HANDOFF_WORK)/shared_net.log 2>&1
	grep -h "^flagged func SS in_\* hold: .* pessimistic by more than .* in_data\[35\]" $(HANDOFF_WORK)/shared_net.log
	@echo "the hand-off checks fail on their bad cases"
