# Top-level testbench in Verilator against the bit-exact model

TB_TOP_BUILD := $(abspath $(BUILD))/tb_top
TB_TOP_BIN := $(TB_TOP_BUILD)/obj/Vtb_top
TB_TOP_MODEL := $(TB_TOP_BUILD)/model/liblunette_model.a
TB_TOP_CPP := $(addprefix $(abspath tb/top)/,bench.cpp gates.cpp host.cpp main.cpp net.cpp phy.cpp \
                capture_check.cpp encoder_check.cpp) $(abspath $(wildcard tb/top/scenarios*.cpp))
TB_TOP_SV := $(wildcard tb/models/*.sv) $(shell grep -v '^\s*\#' rtl/files.f) \
             $(wildcard tb/checks/*.sv) tb/top/tb_top.sv tb/top/unit_probes.sv tb/top/schedule_probe.sv
TB_TOP_JOBS ?= 8

# make full builds the binary once and then runs its stages side by side,
# which must not rebuild it at the same time
TB_TOP_DEP := $(if $(TB_TOP_PREBUILT),,tb-top-build)

.PHONY: tb-top-build tb-short tb-long tb-wrap tb-net-test tb-slot2-planted

tb-top-build:
	mkdir -p $(TB_TOP_BUILD)
	$(MAKE) -C model lib BUILD=$(TB_TOP_BUILD)/model JOBS=$(TB_TOP_JOBS)
	@# the generated makefile does not track the model library
	@[ $(TB_TOP_BIN) -nt $(TB_TOP_MODEL) ] || rm -f $(TB_TOP_BIN)
	verilator $(VERILATOR_NO_PCH) --cc --exe --build --timing -O3 --x-assign unique --x-initial unique \
	  -Wno-fatal -j $(TB_TOP_JOBS) --threads 1 --timescale 1ps/1ps -Irtl \
	  --top-module tb_top -Mdir $(TB_TOP_BUILD)/obj -o Vtb_top \
	  -CFLAGS "-O2 -I$(abspath model/include) -I$(abspath tb/top)" \
	  $(TB_TOP_SV) $(TB_TOP_CPP) $(TB_TOP_MODEL) 2>&1 | tee $(TB_TOP_BUILD)/build.log | grep -E '^%(Warning|Error)' ; \
	  test -x $(TB_TOP_BIN) && ! grep -q '^%Error' $(TB_TOP_BUILD)/build.log

# frame, packet, RGMII transmit and MDIO code of the bench on its own
tb-net-test:
	mkdir -p $(TB_TOP_BUILD)
	g++ -std=c++17 -O1 -Wall -Wextra -Werror -o $(TB_TOP_BUILD)/net_test \
	  $(addprefix tb/top/,net_test.cpp net.cpp phy.cpp)
	$(TB_TOP_BUILD)/net_test

# CI run, every scenario at its short length
tb-short: tb-net-test tb-top-build
	{ $(TB_TOP_BIN) --jobs $(TB_TOP_JOBS) --cases tests/cases 2>&1; echo $$? > $(TB_TOP_BUILD)/short.status; } \
	  | tee $(TB_TOP_BUILD)/short.log
	@exit $$(cat $(TB_TOP_BUILD)/short.status)

# ten times the steps and every clk_dac offset of the RXC stop
tb-long: $(TB_TOP_DEP)
	{ $(TB_TOP_BIN) --jobs $(TB_TOP_JOBS) --scale 10 --cases tests/cases 2>&1; echo $$? > $(TB_TOP_BUILD)/long.status; } \
	  | tee $(TB_TOP_BUILD)/long.log
	@exit $$(cat $(TB_TOP_BUILD)/long.status)

# the whole one-second capture ring past its wrap, an hour or more
tb-wrap: $(TB_TOP_DEP)
	{ $(TB_TOP_BIN) --scenario capture_wrap --timeout 14400 --cases tests/cases 2>&1; echo $$? > $(TB_TOP_BUILD)/wrap.status; } \
	  | tee $(TB_TOP_BUILD)/wrap.log
	@exit $$(cat $(TB_TOP_BUILD)/wrap.status)

# Planted schedule: slot2_early reads a slot-2 row at the edge that writes
# it, which slot2_margin must report. The stale row also shows in the
# frames, and any other failing check, a crash or a time-out fails the rule.
TB_SLOT2_LOG := $(TB_TOP_BUILD)/slot2_planted.log

tb-slot2-planted: tb-top-build
	@status=0; $(TB_TOP_BIN) --scenario slot2_early --cases tests/cases > $(TB_SLOT2_LOG) 2>&1 || status=$$?; \
	  grep -E '^(FAIL|MISS|PASS slot2_early\.planted_read)|^[0-9]+ passed' $(TB_SLOT2_LOG); \
	  others=$$(grep -E '^(FAIL|MISS)' $(TB_SLOT2_LOG) | grep -vE '^FAIL slot2_early\.(slot2_margin|frames): [0-9]+ of [0-9]+ held'); \
	  if [ $$status -ne 1 ]; then echo "FAIL planted early slot-2 read: exit status $$status, expected 1"; exit 1; fi; \
	  if [ -n "$$others" ]; then echo "FAIL planted early slot-2 read: other checks failed"; exit 1; fi; \
	  if ! grep -qE '^FAIL slot2_early\.slot2_margin: [0-9]+ of [0-9]+ held' $(TB_SLOT2_LOG); then \
	    echo "FAIL planted early slot-2 read not caught by slot2_margin"; exit 1; fi; \
	  echo "PASS planted early slot-2 read caught by slot2_margin"
