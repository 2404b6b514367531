# Benches of the four-tap derivative on its patched copy, and the bench's
# failure on a copy whose fourth tap adds nothing

.PHONY: t4-gating t4-xcheck check-t4-bench-fails t4-formal

T4_TAPS := $(shell sed -n 's/^+ *parameter TAIL_TAPS *= *\([0-9]*\).*/\1/p' t4/rtl.patch)

t4-gating: $(T4_SRC)/ready $(T4_CASES)/ready
	GATING_BUILD=$(CURDIR)/$(T4)/gating GATING_BENCH=$(T4_SRC)/tests/gating/req_gating_tb.sv \
	  GATING_CASES=$(T4_CASES) GATING_TOP=$(T4_TOP) TAIL_TAPS=$(T4_TAPS) tools/gating.sh $(T4_SRC)/rtl

t4-xcheck: $(T4_SRC)/ready
	XCHECK_BUILD=$(CURDIR)/$(T4)/xcheck XCHECK_BENCH=$(T4_SRC)/tests/xcheck/req_engine_xcheck.sv \
	  XCHECK_TOP=$(T4_TOP) tools/xcheck.sh $(T4_SRC)/rtl

# The bench is built as the sign-off builds it, and its tap_enables run must
# end in BENCH FAIL at the first output that the fourth tap changes, the
# first pair of the first segment after the update.
T4_BAD := $(T4)/own/t4_no_fourth_tap

check-t4-bench-fails: $(T4_SRC)/ready $(T4_CASES)/ready
	rm -rf $(T4_BAD) && mkdir -p $(T4_BAD)
	cp -r $(T4_SRC)/rtl $(T4_BAD)/rtl
	patch -s -d $(T4_BAD) -p1 < tests/checks/t4_no_fourth_tap.patch
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module req_engine_tb -Mdir $(T4_BAD)/obj \
	  $(T4_SRC)/tb/req_engine_tb.sv $(T4_BAD)/rtl/*.v models/*.v tests/xcheck/icg_model.v \
	  > $(T4_BAD)/build.log 2>&1 || (tail -20 $(T4_BAD)/build.log; exit 1)
	$(T4_BAD)/obj/Vreq_engine_tb +test=tap_enables +cases=$(T4_CASES) +period_ns=1 > $(T4_BAD)/tap_enables.log 2>&1
	! grep -q "^BENCH PASS" $(T4_BAD)/tap_enables.log
	grep -q "^BENCH FAIL [0-9]* mismatches in case tap_enables" $(T4_BAD)/tap_enables.log
	grep -m 1 -Fx "BENCH FAIL cycle 15581: out_data 1606, expected 1506 (segment 15374, samples 0 and 1)" \
	  $(T4_BAD)/tap_enables.log
	@echo "the four-tap bench fails on the copy without the fourth tap"

# Proofs of the surviving mutants that depend on the number of taps, with
# the adaptation unit built at four; the others are the engine's proofs of
# the same modules.
t4-formal: $(T4_SRC)/ready
	$(MAKE) --no-print-directory -f tests/formal/formal.mk BUILD=$(BUILD) FORMAL_DIR=$(T4)/formal \
	  FORMAL_RTL=$(T4_SRC)/rtl FORMAL_TAPS=4 FORMAL_PROOFS="adapt_bins adapt_response adapt_load" formal
