# Hand-off views of the routed block for chip integration: GDS, netlist,
# SPEF, SDC, LEF abstract and Liberty at SS and FF, with their checks.

.PHONY: handoff handoff-views views check-handoff-fails

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := SS FF
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full

# The views follow the bytes of the routed layout. They don't rebuild it:
# run make gds first.
ROUTED := $(foreach suffix,odb def v sdc gds,$(FLOW_RESULTS)/6_final.$(suffix))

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
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_WORK)/routed.sha
	cp $(FLOW_RESULTS)/6_final.v $@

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
	  EXTRACT_DEF=$(FLOW_RESULTS)/6_final.def EXTRACT_SPEF=$(HANDOFF_WORK)/routed.spef \
	  $(HANDOFF_EXTRACT) -exit -no_splash -threads $(THREADS) flow/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/extract.log; exit 1)
	grep -h "RCX-0045" $(HANDOFF_WORK)/extract.log
	for spef in $(HANDOFF_SPEFS); do cp $(HANDOFF_WORK)/routed.spef $$spef; done
	rm $(HANDOFF_WORK)/routed.spef

# Abstract
$(HANDOFF_WORK)/$(TOP).lef: $(HANDOFF_WORK)/routed.sha flow/handoff_abstract.tcl
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_LEF=$@.partial \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)
	mv $@.partial $@

# Constraints for the views
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written without drivers. The layout left scan_en free, and so
# do the views, so that the scan ports keep their arcs.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n "set_driving_cell" $@

# Liberty views, one session a corner
define handoff_view
$(HANDOFF_WORK)/$(TOP)_$(1).lib: $(HANDOFF_WORK)/routed.sha $(HANDOFF)/$(TOP)_$(1).spef \
  $(HANDOFF_WORK)/views.sdc flow/handoff_model.tcl
	HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_SCAN_FREE=1 \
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
# The functional SDC with the register of the port budgets written out. A
# hand-off SDC must not source or name a file of this machine.
HANDOFF_SDC_FOREIGN := (^|[[:space:]])source[[:space:]]|::env\(|(^|[[:space:]{"])/(opt|usr|var|work|tmp|home|root)/|at_mean_arrival|mean_clock_arrival|clock_tree_built

$(HANDOFF)/$(TOP).sdc: $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(FUNC_SDC) flow/handoff_sdc.tcl
	env -u LAYOUT_SCAN_FREE HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_CELL=$(TOP) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(TOP)_$(corner).spef) \
	  HANDOFF_FUNC_SDC=$(FUNC_SDC) HANDOFF_SDC=$@.partial \
	  sta -exit -no_splash flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc.log 2>&1; \
	  status=$$?; grep -h "^reference pin\|^FAIL\|^Error" $(HANDOFF_WORK)/sdc.log; test $$status -eq 0 -a -s $@.partial
	! grep -nE '$(HANDOFF_SDC_FOREIGN)' $@.partial
	mv $@.partial $@

# Slack of the hand-off SDC, one fresh session a corner
HANDOFF_SLACK_LOGS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slack/func_$(corner).log)

$(HANDOFF_WORK)/slack/func_%.log: $(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef flow/handoff_slack.tcl
	@mkdir -p $(@D)
	HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v HANDOFF_CELL=$(TOP) \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$*.spef HANDOFF_SDC=$(HANDOFF)/$(TOP).sdc \
	  sta -exit -no_splash flow/handoff_slack.tcl > $@.partial 2>&1 || (tail -5 $@.partial; exit 1)
	mv $@.partial $@

# Port timing of the views against the flat layout
# rst_n is bounded with the clock latency ignored, which no Liberty arc holds,
# so the flat side reports that bound and then drops it.
$(HANDOFF_WORK)/ports.sdc: $(HANDOFF_WORK)/views.sdc
	grep -v '\$$outside\|sdc\.tcl\|at_mean_arrival' $< > $@
	! grep -n "outside" $@

HANDOFF_PORTS_ENV = LAYOUT_SCAN_FREE=1 HANDOFF_CELL=$(TOP) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v \
  HANDOFF_SDC=$(HANDOFF_WORK)/ports.sdc HANDOFF_MEMORIES="$(basename $(notdir $(MEMORY_LIBS)))" HANDOFF_BOUNDED=rst_n

$(HANDOFF_WORK)/ports_flat_%.log: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef $(HANDOFF_WORK)/ports.sdc flow/handoff_ports.tcl
	$(HANDOFF_PORTS_ENV) HANDOFF_SIDE=flat HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$*.spef \
	  sta -exit -no_splash flow/handoff_ports.tcl > $@.partial 2>&1 || (tail -5 $@.partial; exit 1)
	mv $@.partial $@

$(HANDOFF_WORK)/ports_view_%.log: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP).v $(HANDOFF_WORK)/ports.sdc flow/handoff_ports.tcl
	$(HANDOFF_PORTS_ENV) HANDOFF_SIDE=model HANDOFF_LIBS="$< $(MEMORY_LIBS)" HANDOFF_WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v \
	  sta -exit -no_splash flow/handoff_ports.tcl > $@.partial 2>&1 || (tail -5 $@.partial; exit 1)
	mv $@.partial $@

HANDOFF_PORT_LOGS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports_flat_$(corner).log $(HANDOFF_WORK)/ports_view_$(corner).log)
port_timing = python3 scripts/port_timing.py $(foreach corner,$(1),--corner $(lastword $(subst :, ,$(corner))) \
  $(HANDOFF_WORK)/ports_flat_$(lastword $(subst :, ,$(corner))).log $(HANDOFF_WORK)/ports_view_$(firstword $(subst :, ,$(corner))).log \
  $(HANDOFF)/$(TOP)_$(firstword $(subst :, ,$(corner))).lib) \
  --sdc $(HANDOFF_WORK)/ports.sdc --layout $(FLOW_RESULTS)/6_final.odb $(if $(LAYOUT_COMMIT),--commit $(LAYOUT_COMMIT))

$(HANDOFF)/port_timing.rst: $(HANDOFF_PORT_LOGS) $(HANDOFF_LIBERTY) scripts/port_timing.py
	$(call port_timing,$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(corner))) --table $@.partial
	mv $@.partial $@

# Views for the repository
# LAYOUT_COMMIT names the commit whose flow built the layout, where the
# checkout is not that commit.
views: handoff-views $(HANDOFF)/port_timing.rst
	mkdir -p views
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY) $(HANDOFF)/port_timing.rst views/

HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF)/$(TOP).sdc \
  $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBERTY)

# LEF against the DEF, Liberty read back
$(HANDOFF_WORK)/pass: $(HANDOFF_FILES) flow/handoff_check.tcl
	rm -f $@
	HANDOFF_LEF=$(HANDOFF)/$(TOP).lef HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def HANDOFF_CELL=$(TOP) \
	  HANDOFF_SS=$(filter %_SS.lib,$(HANDOFF_LIBERTY)) HANDOFF_FF=$(filter %_FF.lib,$(HANDOFF_LIBERTY)) \
	  sta -exit -no_splash flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; grep -v "^Warning\|^OpenSTA\|^Copyright\|^License\|^This is free\|^There is NO" $(HANDOFF_WORK)/check.log; test $$status -eq 0
	touch $@

# Every view and check; the slack is compared with the sign-off run in
# HANDOFF_SIGNOFF each time, since that run may be newer than the views.
handoff: $(HANDOFF_WORK)/pass $(HANDOFF_SLACK_LOGS) $(HANDOFF)/port_timing.rst
	python3 scripts/timing_correlation.py $(HANDOFF_SIGNOFF) $(HANDOFF_SLACK_LOGS) --table $(HANDOFF_WORK)/slack.rst
	$(MAKE) --no-print-directory check-handoff-fails
	@echo "hand-off views in $(HANDOFF)"

# Each hand-off check must fail on a bad case: an SDC that sources the
# sign-off's procedures, a doctored sign-off run, and the SS and FF views swapped.
check-handoff-fails: $(HANDOFF_SLACK_LOGS) $(HANDOFF_PORT_LOGS) $(HANDOFF_LIBERTY) $(HANDOFF_WORK)/ports.sdc
	grep -nE '$(HANDOFF_SDC_FOREIGN)' tests/checks/handoff_sourced.sdc
	! python3 scripts/timing_correlation.py tests/checks/doctored_signoff $(HANDOFF_SLACK_LOGS) \
	  > $(HANDOFF_WORK)/doctored_signoff.log 2>&1
	grep -h "^FAIL timing correlation: .* differ by more than" $(HANDOFF_WORK)/doctored_signoff.log
	! $(call port_timing,FF:SS SS:FF) --table $(HANDOFF_WORK)/swapped_views.rst > $(HANDOFF_WORK)/swapped_views.log 2>&1
	grep -h "^FAIL port timing" $(HANDOFF_WORK)/swapped_views.log
	@echo "the hand-off checks fail on their bad cases"
