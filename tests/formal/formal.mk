# Proofs that the surviving mutants change no output under legal inputs

FORMAL_MK      := $(lastword $(MAKEFILE_LIST))
BUILD          ?= build
FORMAL_DIR     ?= $(BUILD)/formal
FORMAL_THREADS ?= 4
FORMAL_RTL     ?= rtl
# The adaptation unit's proofs build it at FORMAL_TAPS tail taps when given.
FORMAL_TAPS    ?=
FORMAL_TAP_TOPS := adapt_response_check adapt_load_check adapt_bins_active
formal_blank :=
formal_tops := $(subst $(formal_blank) ,|,$(FORMAL_TAP_TOPS))
FORMAL_PROOFS  := fft_round bin_multiply adapt_fft adapt_bins adapt_response adapt_load

# Patches that make the mutant modules, and the tasks that must pass
fft_round_PATCHES      ?= tests/formal/fft_round.patch tests/formal/fft_round_stage.patch
bin_multiply_PATCHES   ?= tests/formal/bin_multiply.patch
adapt_fft_PATCHES      ?= tests/formal/adapt_fft.patch
adapt_bins_PATCHES     ?= tests/formal/adapt_bins.patch
adapt_bins_TASKS       ?= proof active reset_length
adapt_response_PATCHES ?=
adapt_load_PATCHES     ?= tests/formal/adapt_load.patch

.PHONY: formal $(addprefix formal-,$(FORMAL_PROOFS))

formal:
	@failed=""; \
	for proof in $(FORMAL_PROOFS); do \
	  $(MAKE) --no-print-directory -f $(FORMAL_MK) BUILD=$(BUILD) FORMAL_DIR=$(FORMAL_DIR) formal-$$proof \
	    || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: not passed:$$failed"; exit 1; fi; \
	echo "formal: every proof passed"

# A patch names its source and the mutant file in its --- and +++ lines. It is
# applied inside the proof's folder, because patch refuses an output path
# through a link, and build/ may be one.
$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	@rm -rf $(FORMAL_DIR)/$* && mkdir -p $(FORMAL_DIR)/$*
	@cp $(FORMAL_RTL)/*.v models/*.v tests/xcheck/icg_model.v tests/formal/*.sv tests/formal/clock.v \
	  tests/formal/$*.sby $(FORMAL_DIR)/$*/
	@if [ -n "$(FORMAL_TAPS)" ]; then \
	  sed -i -E 's/(--top ($(formal_tops)))\b/\1 -G TAPS=$(FORMAL_TAPS)/' $(FORMAL_DIR)/$*/$*.sby; fi
	@for patch in $($*_PATCHES); do \
	  source=$$(sed -n 's/^--- \([^[:space:]]*\).*/\1/p' $$patch | head -1); \
	  target=$$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $$patch | head -1); \
	  (cd $(FORMAL_DIR)/$* && patch -s -o $$target $$source) < $$patch || exit 1; \
	done
	@cd $(FORMAL_DIR)/$* && sby -j $(FORMAL_THREADS) -f $*.sby $($*_TASKS) > sby.log 2>&1; \
	  python3 $(CURDIR)/tests/formal/verdict.py $(abspath $(FORMAL_DIR)/$*) $* $($*_TASKS)
