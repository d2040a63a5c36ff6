# ============================================================================
# Makefile : FFT unit bench in Verilator
# ============================================================================
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/fft
RTL_DIR ?= $(ROOT)/rtl
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS  := $(SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: run vectors

# RTL_DIR=DIR selects another copy of rtl/ and BUILD=DIR another build
# folder, both given as absolute paths. files.f reads RTL_DIR.
export RTL_DIR

run: vectors
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -DFUNCTIONAL --top-module tb_fft -Mdir $(BUILD)/obj -o tb_fft \
	  -F files.f $(MODELS)
	$(BUILD)/obj/tb_fft +vectors=$(BUILD)

vectors:
	python3 gen_vectors.py $(BUILD)
