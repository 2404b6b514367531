# Tail unit bench on the schedule that loads a set too late

.PHONY: check-tail-schedule-fails

# The bench must stop at the first late shadow write with its own message.
check-tail-schedule-fails:
	mkdir -p $(UNIT_BUILD)/tail_schedule
	! BUILD=$(UNIT_BUILD)/tail_schedule TAPS=4 THREADS=$(THREADS) LATE_SET=1 \
	  tests/unit/tail/run.sh > $(UNIT_BUILD)/tail_schedule/run.log 2>&1
	grep -q "TAIL BENCH ERROR illegal schedule: shadow write to slot 0 in cycle [0-9]*, once a segment tagged with set 0 took" \
	  $(UNIT_BUILD)/tail_schedule/run.log
	! grep -q "^cycle [0-9]*: got" $(UNIT_BUILD)/tail_schedule/run.log
	@echo "the tail bench refuses the late set"
