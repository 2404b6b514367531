# Clock-gating bench, and its failures on the two bad RTL copies

GATING_BUILD := $(CURDIR)/$(BUILD)/gating
GATING_OWN   := $(BUILD)/own

.PHONY: gating check-gating-fails

gating:
	GATING_BUILD=$(GATING_BUILD) TAIL_TAPS=$(TAIL_TAPS) tools/gating.sh

# Each patched copy must end in GATING FAIL (exit 1), not in a run that
# could not start (exit 2).
check-gating-fails:
	mkdir -p $(GATING_OWN)
	rm -rf $(GATING_OWN)/gating_open_enable && cp -r rtl $(GATING_OWN)/gating_open_enable
	patch -s -d $(GATING_OWN)/gating_open_enable -p1 < tests/gating/open_enable.patch
	GATING_BUILD=$(GATING_BUILD) TAIL_TAPS=$(TAIL_TAPS) tools/gating.sh $(GATING_OWN)/gating_open_enable \
	  > $(GATING_OWN)/gating_open_enable.log 2>&1; test $$? -eq 1
	grep -q ": GATING FAIL " $(GATING_OWN)/gating_open_enable.log
	grep -m 1 "failures from .*u_inv_fft.u_gate.u_gate open after 400 quiet cycles" $(GATING_OWN)/gating_open_enable.log
	rm -rf $(GATING_OWN)/gating_early_close && cp -r rtl $(GATING_OWN)/gating_early_close
	patch -s -d $(GATING_OWN)/gating_early_close -p1 < tests/gating/early_close.patch
	GATING_BUILD=$(GATING_BUILD) TAIL_TAPS=$(TAIL_TAPS) tools/gating.sh $(GATING_OWN)/gating_early_close \
	  > $(GATING_OWN)/gating_early_close.log 2>&1; test $$? -eq 1
	grep -q ": GATING FAIL " $(GATING_OWN)/gating_early_close.log
	grep -m 1 "failures from .*u_intake.pair_valid high while its gate is closed" $(GATING_OWN)/gating_early_close.log
	@echo "the gating bench fails on both bad copies"
