# Capture unit test with its own SDRAM model

BUILD ?= ../../build/tb_capture
include ../verilator.mk
REFRESH_INTERVAL ?= 750
# one compile job each, since the targets build many binaries side by side
JOBS ?= 1

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/reset_sync.sv \
  $(RTL)/capture_fifo.sv $(RTL)/capture_prefetch.sv $(RTL)/stream_register.sv $(RTL)/capture_codes.sv $(RTL)/capture_ring.sv \
  $(RTL)/capture_readout.sv $(RTL)/sdram_ctrl.sv $(RTL)/capture_core.sv $(RTL)/capture_pins.sv $(RTL)/capture.sv \
  ../models/ODDRX1F.sv ../models/IDDRX1F.sv ../models/BB.sv ../models/PDPW16KD.sv sdram_unit_model.sv tb_capture.sv

.PHONY: all build run planted shared shared-planted arm-early cke-reset cke-reset-planted reset-phases reset-phases-planted clean prefetch prefetch-planted served-planted \
        abort abort-planted room room-planted
all: run

# every build in its own folder beside the others, as in the output bench
build:
	mkdir -p $(BUILD)/plain
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture -GREFRESH_INTERVAL=$(REFRESH_INTERVAL) \
	  -Mdir $(BUILD)/plain -o Vtb_capture $(SOURCES)

run: build
	$(BUILD)/plain/Vtb_capture

# A refresh interval of 9 us breaks the 64 ms rule, so this run must fail
planted:
	$(MAKE) build BUILD=$(BUILD)/planted REFRESH_INTERVAL=900
	@if $(BUILD)/planted/plain/Vtb_capture > $(BUILD)/planted/run.log 2>&1; then \
	  echo "FAIL planted refresh fault not caught"; exit 1; \
	else \
	  grep -m 3 "FAIL\|refresh" $(BUILD)/planted/run.log; echo "PASS planted refresh fault caught"; \
	fi

# The testbench's SDRAM model must catch the same bad refresh interval
shared-planted:
	mkdir -p $(BUILD)/shared_planted
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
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
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture +define+SHARED_MODEL -Mdir $(BUILD)/shared -o Vtb_capture \
	  $(SOURCES) ../models/sdram_model.sv
	$(BUILD)/shared/Vtb_capture

clean:
	rm -rf $(BUILD)

# An arm written straight after a capture reset, before the SDRAM is
# initialized, a capture reset right after a refresh or precharge, and resets
# of either side of the code FIFO at phases spread over a step
DIRECTED_SOURCES := $(filter-out tb_capture.sv,$(SOURCES))

arm-early cke-reset reset-phases:
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_$(subst -,_,$@) -Mdir $(BUILD)/$@ -o Vtb $(DIRECTED_SOURCES) tb_capture_$(subst -,_,$@).sv
	$(BUILD)/$@/Vtb

# A ring that serves every cycle in which it sees valid, without the served
# flag, answers an access again while the response is still on its way
# through the transport registers, and the response count must see it.
PLANTED_SERVED := $(BUILD)/served_planted

served-planted:
	mkdir -p $(PLANTED_SERVED)
	sed 's/ && !served;/;/' $(RTL)/capture_ring.sv > $(PLANTED_SERVED)/capture_ring.sv
	! cmp -s $(RTL)/capture_ring.sv $(PLANTED_SERVED)/capture_ring.sv
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture -GREFRESH_INTERVAL=$(REFRESH_INTERVAL) -Mdir $(PLANTED_SERVED) -o Vtb \
	  $(patsubst $(RTL)/capture_ring.sv,$(PLANTED_SERVED)/capture_ring.sv,$(SOURCES))
	@if $(PLANTED_SERVED)/Vtb > $(PLANTED_SERVED)/run.log 2>&1; then \
	  echo "FAIL planted second service of an access not caught"; exit 1; \
	elif grep -q "^FAIL one response per register access" $(PLANTED_SERVED)/run.log; then \
	  grep -m 1 "one response per register access" $(PLANTED_SERVED)/run.log; \
	  echo "PASS planted second service of an access caught"; \
	else \
	  tail -5 $(PLANTED_SERVED)/run.log; echo "FAIL planted second service of an access not caught, the run failed for another reason"; exit 1; \
	fi

# Without the hold after a PRECHARGE or AUTO REFRESH, CKE falls inside tRP or
# tRFC again, and the directed test must see it.
PLANTED_CKE := $(BUILD)/cke_reset_planted

cke-reset-planted:
	mkdir -p $(PLANTED_CKE)
	sed 's/ || busy_count != 0;/;/' $(RTL)/sdram_ctrl.sv > $(PLANTED_CKE)/sdram_ctrl.sv
	! cmp -s $(RTL)/sdram_ctrl.sv $(PLANTED_CKE)/sdram_ctrl.sv
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_cke_reset -Mdir $(PLANTED_CKE) -o Vtb \
	  $(patsubst $(RTL)/sdram_ctrl.sv,$(PLANTED_CKE)/sdram_ctrl.sv,$(DIRECTED_SOURCES)) tb_capture_cke_reset.sv
	@if $(PLANTED_CKE)/Vtb > $(PLANTED_CKE)/run.log 2>&1; then \
	  echo "FAIL planted CKE fall not caught"; exit 1; \
	elif grep -q "^FAIL: [1-9][0-9]* resets with CKE low inside tRFC or tRP" $(PLANTED_CKE)/run.log; then \
	  grep -m 1 "resets with CKE low" $(PLANTED_CKE)/run.log; echo "PASS planted CKE fall caught"; \
	else \
	  tail -5 $(PLANTED_CKE)/run.log; echo "FAIL planted CKE fall not caught, the run failed for another reason"; exit 1; \
	fi

# A buffer that only the clk_mem reset empties keeps part of a step across a
# clk_sol reset, so every later step is torn, and the sweep must see it.
PLANTED_PHASES := $(BUILD)/reset_phases_planted

reset-phases-planted:
	mkdir -p $(PLANTED_PHASES)
	sed 's/.clk(clk_mem), .rst(fifo_reset), .source_valid/.clk(clk_mem), .rst(rst_mem), .source_valid/' \
	  $(RTL)/capture_core.sv > $(PLANTED_PHASES)/capture_core.sv
	! cmp -s $(RTL)/capture_core.sv $(PLANTED_PHASES)/capture_core.sv
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_reset_phases -Mdir $(PLANTED_PHASES) -o Vtb \
	  $(patsubst $(RTL)/capture_core.sv,$(PLANTED_PHASES)/capture_core.sv,$(DIRECTED_SOURCES)) tb_capture_reset_phases.sv
	@if $(PLANTED_PHASES)/Vtb > $(PLANTED_PHASES)/run.log 2>&1; then \
	  echo "FAIL planted buffer kept across a clk_sol reset not caught"; exit 1; \
	elif grep -q "^FAIL clk_sol side: [0-9]* torn steps at the reset" $(PLANTED_PHASES)/run.log; then \
	  grep -m 1 "^clk_sol side:" $(PLANTED_PHASES)/run.log; echo "PASS planted buffer kept across a clk_sol reset caught"; \
	else \
	  tail -5 $(PLANTED_PHASES)/run.log; echo "FAIL planted buffer kept across a clk_sol reset not caught, the run failed for another reason"; exit 1; \
	fi

# Code buffer alone. The error limit is pinned at 1 so that the buffer's own
# $error ends the run with a nonzero status.
PREFETCH_SOURCES := $(RTL)/capture_prefetch.sv tb_capture_prefetch.sv

prefetch:
	mkdir -p $(BUILD)/prefetch
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_prefetch -Mdir $(BUILD)/prefetch -o Vtb $(PREFETCH_SOURCES)
	$(BUILD)/prefetch/Vtb +verilator+error+limit+1

# Room given up to 31 words overflows the buffer, so both runs must fail. The
# second lets the buffer's $error pass, so the scoreboard has to catch the
# overflow by itself.
prefetch-planted:
	mkdir -p $(BUILD)/prefetch_planted
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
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

# Readout aborts swept over a packet, with the next packet checked word for
# word. Any $error ends a run with a nonzero status.
READOUT_SOURCES := $(DIRECTED_SOURCES) tb_capture_readout.sv

abort:
	mkdir -p $(BUILD)/abort
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_readout -Mdir $(BUILD)/abort -o Vtb $(READOUT_SOURCES)
	$(BUILD)/abort/Vtb +abort +verilator+error+limit+1

# One packet fits the 512-word readout FIFO, so the room flag can only be
# exercised with the FIFO cut below a packet. The stalled readers run on both
# depths, and the flag must stay high at 512 words and fall at 128.
ROOM_CUT := $(BUILD)/room_cut

room:
	mkdir -p $(BUILD)/room $(ROOM_CUT)
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_readout -Mdir $(BUILD)/room -o Vtb $(READOUT_SOURCES)
	$(BUILD)/room/Vtb +room +verilator+error+limit+1
	sed 's/capture_fifo #(.WIDTH(32), .ADDR_BITS(9)/capture_fifo #(.WIDTH(32), .ADDR_BITS(7)/' \
	  $(RTL)/capture_core.sv > $(ROOM_CUT)/capture_core.sv
	! cmp -s $(RTL)/capture_core.sv $(ROOM_CUT)/capture_core.sv
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_readout -GFIFO_WORDS=128 -Mdir $(ROOM_CUT) -o Vtb \
	  $(patsubst $(RTL)/capture_core.sv,$(ROOM_CUT)/capture_core.sv,$(READOUT_SOURCES))
	$(ROOM_CUT)/Vtb +room +verilator+error+limit+1

# A controller that holds its read data pipe through an abort, instead of
# emptying it, finishes the burst after the readout FIFO has been emptied,
# and the packet after the abort must show it.
PLANTED_ABORT := $(BUILD)/abort_planted

abort-planted:
	mkdir -p $(PLANTED_ABORT)
	sed "s/^        read_pipe <= '0;$$/        read_pipe <= read_pipe;/" $(RTL)/sdram_ctrl.sv > $(PLANTED_ABORT)/sdram_ctrl.sv
	! cmp -s $(RTL)/sdram_ctrl.sv $(PLANTED_ABORT)/sdram_ctrl.sv
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_readout -Mdir $(PLANTED_ABORT) -o Vtb \
	  $(patsubst $(RTL)/sdram_ctrl.sv,$(PLANTED_ABORT)/sdram_ctrl.sv,$(READOUT_SOURCES))
	@if $(PLANTED_ABORT)/Vtb +abort +verilator+error+limit+1 > $(PLANTED_ABORT)/run.log 2>&1; then \
	  echo "FAIL planted read data kept across an abort not caught"; exit 1; \
	elif grep -q "^FAIL readout side resets swept over the packet" $(PLANTED_ABORT)/run.log; then \
	  grep -m 1 "after the abort: word" $(PLANTED_ABORT)/run.log; \
	  grep -m 1 "^FAIL readout side resets" $(PLANTED_ABORT)/run.log; \
	  echo "PASS planted read data kept across an abort caught"; \
	else \
	  tail -5 $(PLANTED_ABORT)/run.log; echo "FAIL planted read data kept across an abort not caught, the run failed for another reason"; exit 1; \
	fi

# A room threshold of 8 words lets the 128-word FIFO overflow behind a
# stalled reader. The first run must stop at the core's $error for a word
# that arrives with the FIFO full. The second lets the $error pass, so the
# scoreboard has to find the lost words by itself.
PLANTED_ROOM := $(BUILD)/room_planted

room-planted:
	mkdir -p $(PLANTED_ROOM)
	sed 's/capture_fifo #(.WIDTH(32), .ADDR_BITS(9)/capture_fifo #(.WIDTH(32), .ADDR_BITS(7)/' \
	  $(RTL)/capture_core.sv > $(PLANTED_ROOM)/capture_core.sv
	! cmp -s $(RTL)/capture_core.sv $(PLANTED_ROOM)/capture_core.sv
	verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_capture_readout -GFIFO_WORDS=128 +define+READOUT_ROOM=8 -Mdir $(PLANTED_ROOM) -o Vtb \
	  $(patsubst $(RTL)/capture_core.sv,$(PLANTED_ROOM)/capture_core.sv,$(READOUT_SOURCES))
	@cd $(PLANTED_ROOM); \
	if ./Vtb +room +verilator+error+limit+1 > run.log 2>&1; then \
	  echo "FAIL planted room threshold not caught"; exit 1; \
	elif ! grep -q "readout word arrived with the readout FIFO full" run.log; then \
	  tail -5 run.log; echo "FAIL planted room threshold not caught, the run failed for another reason"; exit 1; \
	fi; \
	grep -m 1 "readout FIFO full" run.log; \
	if ./Vtb +room +verilator+error+limit+1000000 > scoreboard.log 2>&1; then \
	  echo "FAIL planted room threshold not caught by the scoreboard"; exit 1; \
	elif ! grep -q "^FAIL stalled readers" scoreboard.log; then \
	  tail -5 scoreboard.log; echo "FAIL planted room threshold not caught by the scoreboard"; exit 1; \
	fi; \
	grep -m 1 "^FAIL stalled readers" scoreboard.log; \
	echo "PASS planted room threshold caught"
