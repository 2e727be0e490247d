# Tile register port against a model of the register map, with a planted copy and the release 2.0 decode

BUILD ?= ../../build/tb_tile_regs
include ../verilator.mk
# one compile job each, since the planted build runs beside the plain one
JOBS ?= 1

RTL := ../../rtl
VERILATE := verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_tile_regs

.PHONY: all run planted release-2.0 clean
all: run

# every build in its own folder beside the others, as in the output bench
run:
	mkdir -p $(BUILD)/plain
	$(VERILATE) -Mdir $(BUILD)/plain -o Vtb $(RTL)/lunette_pkg.sv $(RTL)/tile_regs.sv tb_tile_regs.sv > $(BUILD)/plain/build.log
	$(BUILD)/plain/Vtb | tee $(BUILD)/plain/run.log
	grep -q '^PASS tile_regs' $(BUILD)/plain/run.log

# The write strobes are taken in the DONE cycle, from the request still held
# on the port, so every table is written in the cycle after the response. A
# LIVE or threshold read in that cycle must return the old word, and the same
# read one cycle later the new one. A strobe that is only one to three cycles
# late cannot be seen at the port, because the access holds its address and
# data for four cycles and the next one reads its table no earlier.
PLANTED := $(BUILD)/planted
PLANT := s/if (rst || access != IDLE || !next_write) begin/if (rst || access != DONE || !next_write) begin/

planted:
	mkdir -p $(PLANTED)
	sed "$(PLANT)" $(RTL)/tile_regs.sv > $(PLANTED)/tile_regs.sv
	test $$(diff $(RTL)/tile_regs.sv $(PLANTED)/tile_regs.sv | grep -c '^>') -eq 1
	$(VERILATE) -Mdir $(PLANTED) -o Vtb $(RTL)/lunette_pkg.sv $(PLANTED)/tile_regs.sv tb_tile_regs.sv \
	  > $(PLANTED)/build.log
	@if $(PLANTED)/Vtb > $(PLANTED)/run.log 2>&1; then \
	  echo "FAIL planted late write strobes not caught"; exit 1; \
	elif grep -q '^FAIL other_next_cycle' $(PLANTED)/run.log && grep -q '^PASS gaps' $(PLANTED)/run.log; then \
	  grep -E '^(PASS|FAIL) ' $(PLANTED)/run.log; echo "PASS planted late write strobes caught"; \
	else \
	  tail -20 $(PLANTED)/run.log; echo "FAIL planted late write strobes: the bench failed for another reason"; exit 1; \
	fi

# The decode of release 2.0 answered a coefficient read in six cycles, before
# the lane word was registered on its way back.
PREVIOUS := $(BUILD)/release-2.0

release-2.0:
	mkdir -p $(PREVIOUS)
	git show e889c86:rtl/tile_regs.sv > $(PREVIOUS)/tile_regs.sv
	$(VERILATE) -Mdir $(PREVIOUS) -o Vtb $(RTL)/lunette_pkg.sv $(PREVIOUS)/tile_regs.sv tb_tile_regs.sv \
	  > $(PREVIOUS)/build.log
	$(PREVIOUS)/Vtb +coefficient_read_cycles=6 | tee $(PREVIOUS)/run.log
	grep -q '^PASS tile_regs' $(PREVIOUS)/run.log

clean:
	rm -rf $(BUILD)
