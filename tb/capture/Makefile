# Capture unit test with its own SDRAM model

BUILD ?= ../../build/tb_capture
REFRESH_INTERVAL ?= 750
JOBS ?= 2

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/reset_sync.sv \
  $(RTL)/capture_fifo.sv $(RTL)/capture_prefetch.sv $(RTL)/stream_register.sv $(RTL)/capture_codes.sv $(RTL)/capture_ring.sv \
  $(RTL)/capture_readout.sv $(RTL)/sdram_ctrl.sv $(RTL)/capture_core.sv $(RTL)/capture_pins.sv $(RTL)/capture.sv \
  ../models/ODDRX1F.sv ../models/IDDRX1F.sv ../models/BB.sv ../models/PDPW16KD.sv sdram_unit_model.sv tb_capture.sv

.PHONY: all build run planted shared shared-planted arm-early cke-reset cke-reset-listed clean prefetch prefetch-planted
all: run

build:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture -GREFRESH_INTERVAL=$(REFRESH_INTERVAL) \
	  -Mdir $(BUILD) -o Vtb_capture $(SOURCES)

run: build
	$(BUILD)/Vtb_capture

# A refresh interval of 9 us breaks the 64 ms rule, so this run must fail
planted:
	$(MAKE) build BUILD=$(BUILD)/planted REFRESH_INTERVAL=900
	@if $(BUILD)/planted/Vtb_capture > $(BUILD)/planted/run.log 2>&1; then \
	  echo "FAIL planted refresh fault not caught"; exit 1; \
	else \
	  grep -m 3 "FAIL\|refresh" $(BUILD)/planted/run.log; echo "PASS planted refresh fault caught"; \
	fi

# The testbench's SDRAM model must catch the same bad refresh interval
shared-planted:
	mkdir -p $(BUILD)/shared_planted
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture +define+SHARED_MODEL -GREFRESH_INTERVAL=900 -Mdir $(BUILD)/shared_planted \
	  -o Vtb_capture $(SOURCES) ../models/sdram_model.sv
	@if $(BUILD)/shared_planted/Vtb_capture > $(BUILD)/shared_planted/run.log 2>&1; then \
	  echo "FAIL planted refresh fault not caught by the testbench's SDRAM model"; exit 1; \
	else \
	  grep -m 3 "refresh" $(BUILD)/shared_planted/run.log; \
	  echo "PASS planted refresh fault caught by the testbench's SDRAM model"; \
	fi

# The same run against the top-level testbench's SDRAM model
shared:
	mkdir -p $(BUILD)/shared
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture +define+SHARED_MODEL -Mdir $(BUILD)/shared -o Vtb_capture \
	  $(SOURCES) ../models/sdram_model.sv
	$(BUILD)/shared/Vtb_capture

clean:
	rm -rf $(BUILD)

# An arm written straight after a capture reset, before the SDRAM is
# initialized, and a capture reset right after a refresh or precharge
DIRECTED_SOURCES := $(filter-out tb_capture.sv,$(SOURCES))

arm-early cke-reset:
	mkdir -p $(BUILD)/$@
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_$(subst -,_,$@) -Mdir $(BUILD)/$@ -o Vtb $(DIRECTED_SOURCES) tb_capture_$(subst -,_,$@).sv
	$(BUILD)/$@/Vtb

# CKE still falls inside tRFC or tRP at a capture reset (design review U5),
# so this run is a listed miss: it must fail for that reason, and once it
# passes it must leave the list.
cke-reset-listed:
	@if $(MAKE) --no-print-directory cke-reset > $(BUILD)/cke-reset.log 2>&1; then \
	  echo "FAIL cke-reset passes, take it off the list of misses"; exit 1; \
	elif grep -q "resets with CKE low inside tRFC or tRP" $(BUILD)/cke-reset.log; then \
	  grep -m 1 "resets with CKE low" $(BUILD)/cke-reset.log; echo "MISS cke-reset, listed (design review U5)"; \
	else \
	  tail -5 $(BUILD)/cke-reset.log; echo "FAIL cke-reset did not run"; exit 1; \
	fi

# Code buffer alone. The error limit is pinned at 1 so that the buffer's own
# $error ends the run with a nonzero status.
PREFETCH_SOURCES := $(RTL)/capture_prefetch.sv tb_capture_prefetch.sv

prefetch:
	mkdir -p $(BUILD)/prefetch
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_prefetch -Mdir $(BUILD)/prefetch -o Vtb $(PREFETCH_SOURCES)
	$(BUILD)/prefetch/Vtb +verilator+error+limit+1

# Room given up to 31 words overflows the buffer, so both runs must fail. The
# second lets the buffer's $error pass, so the scoreboard has to catch the
# overflow by itself.
prefetch-planted:
	mkdir -p $(BUILD)/prefetch_planted
	verilator --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_prefetch -GROOM_LIMIT=31 -Mdir $(BUILD)/prefetch_planted -o Vtb $(PREFETCH_SOURCES)
	@cd $(BUILD)/prefetch_planted; \
	if ./Vtb +verilator+error+limit+1 > run.log 2>&1; then \
	  echo "FAIL planted prefetch overflow not caught"; exit 1; \
	elif ! grep -q "word arrived with the buffer full" run.log; then \
	  tail -5 run.log; echo "FAIL planted prefetch overflow not caught, the run failed for another reason"; exit 1; \
	fi; \
	grep -m 1 "buffer full" run.log; \
	if ./Vtb +verilator+error+limit+1000000 > scoreboard.log 2>&1; then \
	  echo "FAIL planted prefetch overflow not caught by the scoreboard"; exit 1; \
	elif ! grep -q "^FAIL: fill above 32\|^FAIL: head is not the oldest word" scoreboard.log; then \
	  tail -5 scoreboard.log; echo "FAIL planted prefetch overflow not caught by the scoreboard"; exit 1; \
	fi; \
	grep -m 3 "^FAIL" scoreboard.log; \
	echo "PASS planted prefetch overflow caught"
