# Verilator unit testbench of the posted clk_sol crossing

BUILD ?= ../../build/tb_posted
include ../verilator.mk
JOBS ?= 2

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/reset_sync.sv $(RTL)/async_fifo.sv \
  $(RTL)/posted_crossing.sv $(RTL)/system_regs.sv posted_bench.sv

.PHONY: all build run clean
all: run

build:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module posted_bench -Mdir $(BUILD) -o Vposted \
	  -CFLAGS "-std=c++17 -O2" $(SOURCES) $(abspath tb_posted.cpp)

run: build
	$(BUILD)/Vposted

clean:
	rm -rf $(BUILD)
