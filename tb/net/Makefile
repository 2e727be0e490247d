# Verilator unit testbenches of the network stack and the PHY manager

BUILD ?= ../../build/tb_net
JOBS ?= 2

RTL := ../../rtl
MODELS := ../models
NET_SOURCES := $(MODELS)/IDDRX1F.sv $(MODELS)/ODDRX1F.sv \
  $(RTL)/net_defs.sv $(RTL)/crc32.sv $(RTL)/reset_sync.sv $(RTL)/async_fifo.sv $(RTL)/rgmii_rx.sv \
  $(RTL)/net_rx.sv $(RTL)/net_deliver.sv $(RTL)/net_tx.sv $(RTL)/rgmii_tx.sv $(RTL)/net_stack.sv
PHY_SOURCES := $(RTL)/mdio_master.sv $(RTL)/phy_manager.sv
VERILATE := verilator --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -CFLAGS "-std=c++17 -O2"

.PHONY: all build run clean
all: run

build:
	mkdir -p $(BUILD)
	$(VERILATE) --top-module net_stack -Mdir $(BUILD)/net -o Vnet_stack \
	  $(NET_SOURCES) $(abspath tb_net.cpp)
	$(VERILATE) --top-module phy_manager -GRESET_CYCLES=100 -GPOLL_CYCLES=2000 \
	  -Mdir $(BUILD)/phy -o Vphy_manager $(PHY_SOURCES) $(abspath tb_phy.cpp)

run: build
	$(BUILD)/net/Vnet_stack
	$(BUILD)/phy/Vphy_manager

clean:
	rm -rf $(BUILD)
