# Simulator command line of the scan shift check on the final netlist.
# The cell models run without their specify blocks, from X.

SIMULATOR := poppy

# $(1) file list, $(2) plusargs, $(3) log
define scan_simulation
	$(SIMULATOR) sim -f $(1) --top scan_shift_tb -nospecify --seed 1 --threads $(THREADS) $(2) > $(3) 2>&1
endef

# Idle activity of the final netlist, for the power at idle. The flops start
# from random values and the other registers from 0: a register without a
# reset would otherwise hold X, and X beside a running counter reads as activity.
define idle_simulation
	$(SIMULATOR) sim -f $(1) --top idle_power_tb -nospecify --seed 1 --threads $(THREADS) -initreg random:1 --x-initial 0 $(2) > $(3) 2>&1
endef

# Workload activity of the final netlist: the locked testbench's workload
# run, with the activity of the engine's nets written as SAIF.
# $(1) file list, $(2) activity file, $(3) log
define workload_simulation
	$(SIMULATOR) sim -f $(1) --top req_engine_tb -nospecify --seed 1 --threads $(THREADS) -initreg random:1 --x-initial 0 \
	  +test=workload +period_ns=$(POWER_PERIOD_NS) $(WORKLOAD_PLUSARGS) --activity $(2) --activity-scope req_engine_tb.dut > $(3) 2>&1
endef

# The top-level bench on a routed netlist, as for the workload activity but
# with the run's own plusargs and no activity file.
# $(1) file list, $(2) plusargs, $(3) log
define bench_netlist_simulation
	$(SIMULATOR) sim -f $(1) --top req_engine_tb -nospecify --seed 1 --threads $(THREADS) -initreg random:1 --x-initial 0 $(2) > $(3) 2>&1
endef
