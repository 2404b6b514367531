# Benches of release 1.5 on its patched copy: the set-applied check against
# the 1.4 design, on its RTL and its routed netlist, and against hand mutants
# of the new logic

.PHONY: check-t4eco-bench-fails check-t4eco-bench-fails-netlist check-t4eco-mutants check-t4eco-mutants-fails

T4ECO_OWN   := $(T4ECO)/own
T4ECO_BENCH := $(T4ECO_SRC)/tb/req_engine_tb.sv
T4ECO_RUN   := +test=set_applied +cases=$(T4ECO_CASES) +period_ns=1

# $(1) folder holding rtl/, where obj/ and build.log are written
define t4eco_bench_build
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module req_engine_tb -Mdir $(1)/obj \
	  $(T4ECO_BENCH) $(1)/rtl/*.v models/*.v tests/xcheck/icg_model.v \
	  > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# The 1.4 design sends 0 in flag 7, so the set_applied run must fail first at
# the packet that reports the first switch of its tail_moves part, and by
# the flag's own message ahead of the word compare.
T4ECO_FIRST_FAIL := BENCH FAIL cycle 37187: set-applied flag 0, expected 1

# $(1) log of the set_applied run
define t4eco_expect_first_fail
	! grep -q "^BENCH PASS" $(1)
	grep -q "^BENCH FAIL [0-9]* mismatches in case set_applied" $(1)
	grep -m 1 "^BENCH FAIL cycle" $(1) | grep -Fx "$(T4ECO_FIRST_FAIL)"
endef

T4ECO_OLD := $(T4ECO_OWN)/release_1.4

check-t4eco-bench-fails: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready
	rm -rf $(T4ECO_OLD) && mkdir -p $(T4ECO_OLD)
	cp -r $(T4_SRC)/rtl $(T4ECO_OLD)/rtl
	$(call t4eco_bench_build,$(T4ECO_OLD))
	$(T4ECO_OLD)/obj/Vreq_engine_tb $(T4ECO_RUN) > $(T4ECO_OLD)/set_applied.log 2>&1
	$(call t4eco_expect_first_fail,$(T4ECO_OLD)/set_applied.log)
	@echo "the 1.5 bench fails on the 1.4 RTL at the first set-applied flag"

# The routed 1.4 netlist is taken as it is, so it is no prerequisite and a
# missing one fails the check instead of starting the layout.
T4_ROUTED_NETLIST := $(T4)/flow/results/asap7/req_engine_t4/base/6_final.v
T4ECO_OLD_NETLIST := $(T4ECO_OWN)/release_1.4_netlist

ifdef bench_netlist_simulation
check-t4eco-bench-fails-netlist: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready $(SCAN_DIR)/cells.f
	test -s $(T4_ROUTED_NETLIST) || (echo "FAIL t4eco netlist bench: no routed 1.4 netlist $(T4_ROUTED_NETLIST)"; exit 1)
	rm -rf $(T4ECO_OLD_NETLIST) && mkdir -p $(T4ECO_OLD_NETLIST)
	printf '%s\n' -f $(abspath $(SCAN_DIR))/cells.f $(abspath $(T4ECO_BENCH) \
	  $(foreach m,$(MEMORY_LIBS),models/$(basename $(notdir $(m))).v) $(T4_ROUTED_NETLIST)) > $(T4ECO_OLD_NETLIST)/bench.f
	$(call bench_netlist_simulation,$(T4ECO_OLD_NETLIST)/bench.f,$(T4ECO_RUN),$(T4ECO_OLD_NETLIST)/set_applied.log); \
	  status=$$?; tail -4 $(T4ECO_OLD_NETLIST)/set_applied.log; test $$status -eq 0
	$(call t4eco_expect_first_fail,$(T4ECO_OLD_NETLIST)/set_applied.log)
	@echo "the 1.5 bench fails on the routed 1.4 netlist at the first set-applied flag"
else
check-t4eco-bench-fails-netlist:
	@echo "FAIL t4eco netlist bench: no simulator command for a netlist bench run (bench_netlist_simulation)"; exit 1
endif

# Hand mutants of the set-applied logic, each on a copy of the 1.5 RTL. Every
# one must end in BENCH FAIL in the set_applied run.
T4ECO_MUTANTS    := $(sort $(wildcard tests/checks/t4eco_mutant_*.patch))
T4ECO_MUTANT_DIR := $(T4ECO_OWN)/mutants

check-t4eco-mutants: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready
	rm -rf $(T4ECO_MUTANT_DIR) && mkdir -p $(T4ECO_MUTANT_DIR)
	test -n "$(T4ECO_MUTANTS)"
	survivors=0; \
	for patch in $(T4ECO_MUTANTS); do \
	  name=$$(basename $$patch .patch); folder=$(T4ECO_MUTANT_DIR)/$$name; \
	  mkdir -p $$folder && cp -r $(T4ECO_SRC)/rtl $$folder/rtl && patch -s -d $$folder -p1 < $$patch || exit 1; \
	  $(call t4eco_bench_build,$$folder) || exit 1; \
	  $$folder/obj/Vreq_engine_tb $(T4ECO_RUN) > $$folder/set_applied.log 2>&1 || exit 1; \
	  if grep -q "^BENCH PASS" $$folder/set_applied.log || ! grep -q "^BENCH FAIL" $$folder/set_applied.log; then \
	    echo "FAIL $$name: the set_applied run passes"; survivors=$$((survivors + 1)); \
	  else \
	    echo "$$name: $$(grep -m 1 '^BENCH FAIL cycle' $$folder/set_applied.log)"; \
	  fi; \
	done; \
	test $$survivors -eq 0
	@echo "every hand mutant of the set-applied logic fails the set_applied run"

# A late clear alone is not seen at the ports, because a switch is never
# within 16 cycles before a packet, so that copy must make the check fail.
check-t4eco-mutants-fails: $(T4ECO_SRC)/ready $(T4ECO_CASES)/ready
	! $(MAKE) --no-print-directory check-t4eco-mutants T4ECO_MUTANTS=tests/checks/t4eco_late_clear_only.patch \
	  T4ECO_MUTANT_DIR=$(T4ECO_OWN)/survivor > $(T4ECO_OWN)/survivor.log 2>&1
	grep -Fx "FAIL t4eco_late_clear_only: the set_applied run passes" $(T4ECO_OWN)/survivor.log
	@echo "the mutant check fails on a copy that the bench passes"
