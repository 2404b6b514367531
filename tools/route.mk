# Simulator command line of the scan shift check on the final netlist.
# The cell models run without their specify blocks, from X.

SIMULATOR := poppy

# $(1) file list, $(2) plusargs, $(3) log
define scan_simulation
	$(SIMULATOR) sim -f $(1) --top scan_shift_tb -nospecify --seed 1 --threads $(THREADS) $(2) > $(3) 2>&1
endef
