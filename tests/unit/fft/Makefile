# Unit bench of the forward and inverse transforms

ROOT  := $(abspath ../../..)
BUILD ?= /var/cache/req_engine/unit_fft
JOBS  ?= 2
SEED  ?= 1

RTL := $(addprefix $(ROOT)/rtl/, req_cmul.v req_fft_delay.v req_fft_round.v \
	req_fft_twiddle.v req_fft_twiddle_stage.v req_fft_constant_stage.v \
	req_fft_trivial_stage.v req_fft_commutator.v req_fft_exchange.v \
	req_fft32.v req_fwd_fft.v req_inv_fft.v \
	req_domain_gate.v req_clock_gate.v) $(ROOT)/tests/xcheck/icg_model.v

.PHONY: run lint clean

run: $(BUILD)/obj/Vfft_unit_tb
	$(BUILD)/obj/Vfft_unit_tb +vectors=$(BUILD)/vectors

$(BUILD)/vectors/cycles.vh: fft_vectors.py $(wildcard $(ROOT)/model/*.py)
	python3 fft_vectors.py --output $(BUILD)/vectors --seed $(SEED)

$(BUILD)/obj/Vfft_unit_tb: fft_unit_tb.sv $(RTL) $(BUILD)/vectors/cycles.vh
	verilator --binary --timing -j $(JOBS) -CFLAGS -O0 -Wno-LATCH -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  -I$(BUILD)/vectors --top-module fft_unit_tb --Mdir $(BUILD)/obj fft_unit_tb.sv $(RTL)

lint:
	for top in req_fwd_fft req_inv_fft; do \
	  verilator --lint-only -Wall -Wno-WIDTHEXPAND --top-module $$top $(RTL) || exit 1; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors
