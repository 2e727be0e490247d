# Standalone test of the SDRAM simulation model: the good sequence passes and
# every rule fails on its own bad sequence

BUILD ?= ../../build/sdram_model_test
include ../verilator.mk
JOBS ?= 3

SCENARIOS := good power_up before_init init_order trcd trp tras_min tras_max tras_max_reset trc trrd twr \
             trfc tmrd closed_bank open_bank not_idle refresh_average refresh_deadline mode \
             auto_precharge

.PHONY: all build run clean
all: run

build:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_NO_PCH) --binary --timing -O2 -j $(JOBS) -Wall -Wno-fatal --timescale 1ps/1ps \
	  --top-module tb_sdram_model -Mdir $(BUILD) -o Vtb_sdram_model \
	  ../models/sdram_model.sv tb_sdram_model.sv

run: build
	@failed=0; for s in $(SCENARIOS); do \
	  if $(BUILD)/Vtb_sdram_model +scenario=$$s > $(BUILD)/$$s.log 2>&1 && grep -q "^PASS $$s" $(BUILD)/$$s.log; \
	  then echo "PASS $$s"; else echo "FAIL $$s (see $(BUILD)/$$s.log)"; failed=1; fi; \
	done; exit $$failed

clean:
	rm -rf $(BUILD)
