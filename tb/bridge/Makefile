# Verilator unit testbench of the UDP bridge

BUILD ?= ../../build/tb_bridge
include ../verilator.mk
JOBS ?= 2

RTL := ../../rtl
SOURCES := ../models/PDPW16KD.sv $(RTL)/lunette_pkg.sv $(RTL)/stream_register.sv $(RTL)/stream_buffer.sv $(RTL)/block_ram.sv \
  $(RTL)/udp_bridge.sv
CASES := ../../tests/cases/protocol_counterexamples.json

.PHONY: all build run planted clean
all: run

# every build in its own folder beside the others, as in the output bench
build:
	mkdir -p $(BUILD)/plain
	verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --public-flat-rw --top-module udp_bridge -Mdir $(BUILD)/plain -o Vbridge \
	  -CFLAGS "-std=c++17 -O2" $(SOURCES) $(abspath tb_bridge.cpp)

run: build
	python3 cases.py $(CASES) $(BUILD)/plain/counterexamples.txt
	$(BUILD)/plain/Vbridge $(BUILD)/plain/counterexamples.txt

# Planted faults in copies of the RTL, each of which the lock-loss cases or
# the epoch's own assertion must catch: the epoch's Gray copy cleared while the bridge is held in reset, as a
# power-on-only clear does when a PLL0 lock loss asserts both resets, and the
# end of a reset restarting from the binary epoch instead of the Gray copy.
PLANTED := $(BUILD)/planted
PLANT_CLEAR := s/^    was_in_reset <= in_reset;/    was_in_reset <= in_reset; if (in_reset) epoch_gray <= '0;/
PLANT_BINARY := s/^      epoch_value <= epoch_restart;/      epoch_value <= epoch_next;/

planted: planted-clear planted-binary

planted-%:
	mkdir -p $(PLANTED)/$*
	sed "$(PLANT_$(shell echo $* | tr a-z A-Z))" $(RTL)/udp_bridge.sv > $(PLANTED)/$*/udp_bridge.sv
	test $$(diff $(RTL)/udp_bridge.sv $(PLANTED)/$*/udp_bridge.sv | grep -c '^>') -eq 1
	verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  --public-flat-rw --top-module udp_bridge -Mdir $(PLANTED)/$* -o Vbridge \
	  -CFLAGS "-std=c++17 -O2" $(filter-out $(RTL)/udp_bridge.sv,$(SOURCES)) $(PLANTED)/$*/udp_bridge.sv \
	  $(abspath tb_bridge.cpp) > $(PLANTED)/$*/build.log
	python3 cases.py $(CASES) $(PLANTED)/$*/counterexamples.txt
	@if $(PLANTED)/$*/Vbridge $(PLANTED)/$*/counterexamples.txt > $(PLANTED)/$*/run.log 2>&1; then \
	  echo "FAIL planted $*: not caught"; exit 1; \
	elif grep -q -e '^FAIL lock_loss\.' -e 'Assertion failed.*udp_bridge: epoch' $(PLANTED)/$*/run.log; then \
	  grep -e '^FAIL ' -e 'Assertion failed' $(PLANTED)/$*/run.log; echo "PASS planted $* caught"; \
	else \
	  tail -20 $(PLANTED)/$*/run.log; echo "FAIL planted $*: the bench failed for another reason"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
