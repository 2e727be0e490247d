# Verilator unit testbench of the UDP bridge

BUILD ?= ../../build/tb_bridge
JOBS ?= 2

RTL := ../../rtl
SOURCES := ../models/PDPW16KD.sv $(RTL)/lunette_pkg.sv $(RTL)/stream_register.sv $(RTL)/stream_buffer.sv $(RTL)/block_ram.sv \
  $(RTL)/udp_bridge.sv
CASES := ../../tests/cases/protocol_counterexamples.json

.PHONY: all build run planted clean
all: run

build:
	mkdir -p $(BUILD)
	verilator --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module udp_bridge -Mdir $(BUILD) -o Vbridge \
	  -CFLAGS "-std=c++17 -O2" $(SOURCES) $(abspath tb_bridge.cpp)

run: build
	python3 cases.py $(CASES) $(BUILD)/counterexamples.txt
	$(BUILD)/Vbridge $(BUILD)/counterexamples.txt

# Planted fault in a copy of the RTL: the epoch is cleared while the bridge
# is held in reset, as a power-on-only clear does when a PLL0 lock loss
# asserts both resets. The lock-loss cases must catch it.
PLANTED := $(BUILD)/planted
PLANT := s/^    else if (grant_respond)        epoch_value <= respond_job.after.epoch;/&\n    if (in_reset) epoch_value <= '0;/

planted:
	mkdir -p $(PLANTED)
	sed "$(PLANT)" $(RTL)/udp_bridge.sv > $(PLANTED)/udp_bridge.sv
	test $$(diff $(RTL)/udp_bridge.sv $(PLANTED)/udp_bridge.sv | grep -c '^>') -eq 1
	verilator --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --top-module udp_bridge -Mdir $(PLANTED) -o Vbridge \
	  -CFLAGS "-std=c++17 -O2" $(filter-out $(RTL)/udp_bridge.sv,$(SOURCES)) $(PLANTED)/udp_bridge.sv \
	  $(abspath tb_bridge.cpp) > $(PLANTED)/build.log
	python3 cases.py $(CASES) $(PLANTED)/counterexamples.txt
	@if $(PLANTED)/Vbridge $(PLANTED)/counterexamples.txt > $(PLANTED)/run.log 2>&1; then \
	  echo "FAIL planted epoch clear not caught"; exit 1; \
	elif grep -q '^FAIL lock_loss.epoch_new' $(PLANTED)/run.log && grep -q '^FAIL lock_loss.held_copy_stale' $(PLANTED)/run.log; then \
	  grep '^FAIL ' $(PLANTED)/run.log; echo "PASS planted epoch clear caught"; \
	else \
	  tail -20 $(PLANTED)/run.log; echo "FAIL planted epoch clear: the bench failed for another reason"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
