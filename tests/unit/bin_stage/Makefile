# Unit bench of the bin stage

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/bin_stage
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/,req_bin_stage.v req_bin_split.v req_bin_bank.v \
  req_bin_multiply.v req_bin_merge.v req_bin_twiddle.v req_cmul.v req_clock_gate.v req_domain_gate.v)
BENCH := ICGx1_ASAP7_75t_L.sv bin_stage_tb.sv

.PHONY: run lint

run: $(BUILD)/obj/Vbin_stage_tb
	python3 make_vectors.py --seed $(SEED) $(BUILD)/vectors
	$(BUILD)/obj/Vbin_stage_tb +vectors=$(BUILD)/vectors

# req_cmul widens its pair-mode products on assignment, which is intended
$(BUILD)/obj/Vbin_stage_tb: $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -Wno-WIDTHEXPAND --top-module bin_stage_tb \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall -Wno-WIDTHEXPAND --top-module req_bin_stage $(RTL) ICGx1_ASAP7_75t_L.sv
