# Verilator unit testbenches of the network stack and the PHY manager

BUILD ?= ../../build/tb_net
include ../verilator.mk
JOBS ?= 2

RTL := ../../rtl
MODELS := ../models
NET_SOURCES := $(MODELS)/IDDRX1F.sv $(MODELS)/ODDRX1F.sv $(MODELS)/PDPW16KD.sv $(RTL)/block_ram.sv \
  $(RTL)/net_defs.sv $(RTL)/crc32.sv $(RTL)/reset_sync.sv $(RTL)/async_fifo.sv $(RTL)/rgmii_rx.sv \
  $(RTL)/net_rx.sv $(RTL)/net_deliver.sv $(RTL)/net_tx.sv $(RTL)/rgmii_tx.sv $(RTL)/net_stack.sv
PHY_SOURCES := $(RTL)/mdio_master.sv $(RTL)/phy_manager.sv
VERILATE := verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -CFLAGS "-std=c++17 -O2"

.PHONY: all build run old-queue old-frame-start old-sfd-start phy-planted clean
all: run

build:
	mkdir -p $(BUILD)
	$(VERILATE) --top-module net_stack -Mdir $(BUILD)/net -o Vnet_stack \
	  $(NET_SOURCES) $(abspath tb_net.cpp)
	$(VERILATE) --top-module phy_manager -GRESET_CYCLES=100 -GPOLL_CYCLES=2000 -GHOLD_OFF_POLLS=4 \
	  -Mdir $(BUILD)/phy -o Vphy_manager $(PHY_SOURCES) $(abspath tb_phy.cpp)

run: build
	$(BUILD)/net/Vnet_stack
	$(BUILD)/phy/Vphy_manager

# With the former 8-entry descriptor queue the frames behind a bulk write
# must be seen to drop.
old-queue:
	mkdir -p $(BUILD)/old_queue
	$(VERILATE) --top-module net_stack -GQUEUE_DEPTH=8 -Mdir $(BUILD)/old_queue -o Vnet_stack \
	  $(NET_SOURCES) $(abspath tb_net.cpp)
	@$(BUILD)/old_queue/Vnet_stack > $(BUILD)/old_queue/run.log 2>&1 || true
	@if grep -q '^FAIL short_frames_during_bulk' $(BUILD)/old_queue/run.log; then \
	  grep '^FAIL short_frames_during_bulk' $(BUILD)/old_queue/run.log; \
	  echo "PASS old queue depth caught"; \
	else \
	  echo "FAIL old queue depth not caught"; exit 1; \
	fi

# With frames stored back to back at byte addresses, a datagram that shares
# its last word with the next frame must be seen to arrive changed.
OLD_START := $(BUILD)/old_frame_start
OLD_START_SOURCES := $(patsubst $(RTL)/net_rx.sv,$(OLD_START)/net_rx.sv, \
  $(patsubst $(RTL)/net_deliver.sv,$(OLD_START)/net_deliver.sv,$(NET_SOURCES)))

old-frame-start:
	mkdir -p $(OLD_START)
	sed 's/word_start(close_address)/close_address/' $(RTL)/net_rx.sv > $(OLD_START)/net_rx.sv
	sed 's/word_start(fetch_address)/fetch_address/' $(RTL)/net_deliver.sv > $(OLD_START)/net_deliver.sv
	! cmp -s $(RTL)/net_rx.sv $(OLD_START)/net_rx.sv
	! cmp -s $(RTL)/net_deliver.sv $(OLD_START)/net_deliver.sv
	$(VERILATE) --top-module net_stack -Mdir $(OLD_START) -o Vnet_stack \
	  $(OLD_START_SOURCES) $(abspath tb_net.cpp)
	@$(OLD_START)/Vnet_stack > $(OLD_START)/run.log 2>&1 || true
	@if grep -q '^FAIL odd_frames_back_to_back' $(OLD_START)/run.log; then \
	  grep '^FAIL odd_frames_back_to_back' $(OLD_START)/run.log; \
	  echo "PASS old frame start caught"; \
	else \
	  echo "FAIL old frame start not caught"; exit 1; \
	fi

# A frame whose SFD arrives in the commit cycle of the one before must be
# seen to overwrite it when it starts from the former base.
OLD_SFD := $(BUILD)/old_sfd_start
OLD_SFD_SOURCES := $(patsubst $(RTL)/net_rx.sv,$(OLD_SFD)/net_rx.sv,$(NET_SOURCES))

old-sfd-start:
	mkdir -p $(OLD_SFD)
	sed 's/write_address <= next_base;/write_address <= frame_base;/' $(RTL)/net_rx.sv > $(OLD_SFD)/net_rx.sv
	! cmp -s $(RTL)/net_rx.sv $(OLD_SFD)/net_rx.sv
	$(VERILATE) --top-module net_stack -Mdir $(OLD_SFD) -o Vnet_stack \
	  $(OLD_SFD_SOURCES) $(abspath tb_net.cpp)
	@$(OLD_SFD)/Vnet_stack > $(OLD_SFD)/run.log 2>&1 || true
	@if grep -q '^FAIL sfd_after_end_word' $(OLD_SFD)/run.log; then \
	  grep '^FAIL sfd_after_end_word' $(OLD_SFD)/run.log; \
	  echo "PASS old start after an SFD in the commit cycle caught"; \
	else \
	  echo "FAIL old start after an SFD in the commit cycle not caught"; exit 1; \
	fi

# Without the power-down and the hold-off, a forced 100 Mb/s partner keeps
# its link and a PHY that loses the advertisement writes never gets one.
PHY_PLANTED := $(BUILD)/phy_planted

phy-planted:
	mkdir -p $(PHY_PLANTED)
	sed -e "s/power_down_due <= 1'b1;/power_down_due <= 1'b0;/" -e "s/if (written) hold_off/if (1'b0) hold_off/" \
	  $(RTL)/phy_manager.sv > $(PHY_PLANTED)/phy_manager.sv
	test $$(diff $(RTL)/phy_manager.sv $(PHY_PLANTED)/phy_manager.sv | grep -c '^>') -eq 2
	$(VERILATE) -Wno-UNUSEDSIGNAL --top-module phy_manager -GRESET_CYCLES=100 -GPOLL_CYCLES=2000 -GHOLD_OFF_POLLS=4 \
	  -Mdir $(PHY_PLANTED) -o Vphy_manager $(RTL)/mdio_master.sv $(PHY_PLANTED)/phy_manager.sv $(abspath tb_phy.cpp)
	@$(PHY_PLANTED)/Vphy_manager > $(PHY_PLANTED)/run.log 2>&1 || true
	@if grep -q '^FAIL forced_100_partner' $(PHY_PLANTED)/run.log && grep -q '^FAIL advertisement_ignored:' $(PHY_PLANTED)/run.log; then \
	  grep '^FAIL forced_100_partner\|^FAIL advertisement_ignored:' $(PHY_PLANTED)/run.log; \
	  echo "PASS planted PHY manager without power-down and hold-off caught"; \
	else \
	  echo "FAIL planted PHY manager without power-down and hold-off not caught"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
