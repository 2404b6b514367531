# Status unit bench of the set-applied flag (release 1.5), on the patched RTL
# and on a copy whose pending flag is cleared one cycle late

.PHONY: check-status-applied check-status-applied-fails

STATUS_APPLIED := $(UNIT_BUILD)/status_applied

check-status-applied: $(T4ECO_SRC)/ready
	mkdir -p $(STATUS_APPLIED)/release_1.5
	BUILD=$(STATUS_APPLIED)/release_1.5 THREADS=$(THREADS) tests/unit/status/run_applied.sh $(T4ECO_SRC)/rtl \
	  > $(STATUS_APPLIED)/release_1.5/run.log 2>&1; status=$$?; grep "^APPLIED" $(STATUS_APPLIED)/release_1.5/run.log; \
	  test $$status -eq 0
	grep -q "^APPLIED PASS" $(STATUS_APPLIED)/release_1.5/run.log

# The late clear loses a set applied in s - 2, which the next packet must flag.
STATUS_APPLIED_LATE := $(STATUS_APPLIED)/late_clear
STATUS_APPLIED_FIRST_FAIL := APPLIED FAIL 4 of 41 trials, 4 mismatches in 84 packets, first in trial 5 (set applied in s-2)

check-status-applied-fails: $(T4ECO_SRC)/ready
	rm -rf $(STATUS_APPLIED_LATE) && mkdir -p $(STATUS_APPLIED_LATE)
	cp -r $(T4ECO_SRC)/rtl $(STATUS_APPLIED_LATE)/rtl
	patch -s -d $(STATUS_APPLIED_LATE) -p1 < tests/checks/t4eco_late_clear_only.patch
	! BUILD=$(STATUS_APPLIED_LATE)/run THREADS=$(THREADS) tests/unit/status/run_applied.sh $(STATUS_APPLIED_LATE)/rtl \
	  > $(STATUS_APPLIED_LATE)/run.log 2>&1
	! grep -q "^APPLIED PASS" $(STATUS_APPLIED_LATE)/run.log
	grep -Fx "$(STATUS_APPLIED_FIRST_FAIL)" $(STATUS_APPLIED_LATE)/run.log
	@echo "the set-applied bench fails on the late clear at its first trial in s-2"
