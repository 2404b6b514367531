# Hand-off views of the routed block for chip integration: LEF abstract,
# Liberty at SS and FF, SPEF at the flow's corners, netlist and SDC.

.PHONY: handoff

HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow fast

# The views follow the bytes of the routed database. They don't rebuild the
# layout: run make gds first.
ROUTED := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc

$(HANDOFF_WORK)/routed.sha: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(ROUTED); do test -f $$file || { echo "$$file is missing: make gds first"; exit 1; }; done
	@sha256sum $(ROUTED) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): routed database changed"; fi

# Constraints for the views
# write_timing_model counts the clock port's driving cell into every arc, so
# the views are written without drivers. The layout left scan_en free, and so
# do the views, so that the scan ports keep their arcs.
$(HANDOFF_WORK)/views.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n "set_driving_cell" $@

HANDOFF_ENV := HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_SCAN_FREE=1

# Abstract and parasitics
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)

$(HANDOFF)/$(TOP).lef $(HANDOFF_SPEFS) &: $(HANDOFF_WORK)/routed.sha flow/handoff_abstract.tcl
	rm -f $(HANDOFF)/$(TOP).lef $(HANDOFF_SPEFS)
	$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF)/$(TOP).lef HANDOFF_SPEFS="$(HANDOFF_SPEFS)" \
	  HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/abstract.log; exit 1)

# Liberty views, one session a corner
# The memories have typical views only, loaded at both corners.
handoff_tag = $(if $(filter slow,$(1)),SS,FF)
handoff_libs = $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))) $(MEMORY_LIBS)

define handoff_view
$(HANDOFF)/$(TOP)_$(call handoff_tag,$(1)).lib: $(HANDOFF_WORK)/routed.sha $(HANDOFF)/$(TOP)_$(1).spef \
  $(HANDOFF_WORK)/views.sdc flow/handoff_model.tcl
	rm -f $$@
	$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_tag,$(1)))" \
	  HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(1).spef HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	  HANDOFF_LIBRARY=$(TOP)_$(call handoff_tag,$(1)) HANDOFF_CELL=$(TOP) HANDOFF_LIB=$$@ \
	  $(LAYOUT) -exit -no_splash -threads $(THREADS) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1)
	grep -E "^worst slack| latency$$$$| skew$$$$" $(HANDOFF_WORK)/model_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(call handoff_tag,$(corner)).lib)

# Netlist and constraints of the routed layout
$(HANDOFF)/$(TOP).v: $(HANDOFF_WORK)/routed.sha
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF)/$(TOP).sdc: $(HANDOFF_WORK)/routed.sha
	cp $(FLOW_RESULTS)/6_final.sdc $@

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF_SPEFS) $(HANDOFF_LIBERTY) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).sdc

# Checks of the views
$(HANDOFF_WORK)/pass: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	rm -f $@
	HANDOFF_LEF=$(HANDOFF)/$(TOP).lef HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def HANDOFF_CELL=$(TOP) \
	  HANDOFF_SS=$(filter %_SS.lib,$(HANDOFF_LIBERTY)) HANDOFF_FF=$(filter %_FF.lib,$(HANDOFF_LIBERTY)) \
	  sta -exit -no_splash flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; grep -v "^Warning\|^OpenSTA\|^Copyright\|^License\|^This is free\|^There is NO" $(HANDOFF_WORK)/check.log; test $$status -eq 0
	touch $@

handoff: $(HANDOFF_WORK)/pass
