# Lunette HIL image: build, test and full-size runs

BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: test lint interface-check reset-check model-test lane-test compiler-test ports-test mutants tb-short unit-tests host-e2e \
        reset-decode-check enable-check \
        full ooc-lane accuracy accuracy-smoke model help

help:
	@echo "make test      CI: lint, model tests, lane cross-check, compiler tests, short"
	@echo "               top-level testbench, synthesis, crossing check, reset check, pack,"
	@echo "               port check, bridge enable check, planted faults"
	@echo "make full      full-size runs: place and route on four seeds, the committed"
	@echo "               seed's bitstream, units out of context, the bridge alone on"
	@echo "               eight seeds, out-of-context lane, 100,000-step accuracy"
	@echo "               runs, long testbench, line coverage, netlist smoke test"
	@echo "make model     Murphi protocol models"

include flow/flow.mk

RTL_LIST := $(shell grep -v '^\s*\#' rtl/files.f)
SIM_MODELS := $(wildcard tb/models/*.sv)

# Lint
lint:
	verilator --lint-only -Wall --timing -Wno-fatal -Wno-DECLFILENAME -Irtl \
	  $(SIM_MODELS) $(RTL_LIST) --top-module lunette_top 2>&1 | tee $(BUILD)/lint.log
	@! grep -q '^%Error' $(BUILD)/lint.log
	python3 -m pyflakes tools tests
	python3 tools/check_interface.py

# Ports and register tables of the interface document against the RTL decode
interface-check:
	python3 tools/check_interface.py

# C++ model
model-test:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model all
	$(abspath $(BUILD))/model/lunette_tests

# RTL lane against the model
lane-test: model-test
	$(MAKE) -C tb/lane BUILD=$(abspath $(BUILD))/tb_lane MODEL_BUILD=$(abspath $(BUILD))/model run

# Model compiler and the Python lane reference
compiler-test: model-test
	python3 -m pytest -q tests

# Port checker on its bad inputs
ports-test: port-test

# Wide enables of the bridge against its input ports, and the check on its bad case
enable-check:
	flow/enable_check.sh $(BUILD)/enable_check

# Planted faults; the table is tests/cases/mutants.json
mutants:
	python3 tools/mutants.py run --work $(abspath $(BUILD))/mutants

# Registered domain resets against the former decode, with the planted copy
reset-decode-check:
	$(MAKE) -C tb/reset_decode run planted BUILD=$(abspath $(BUILD))/reset_decode

# Unit testbenches, each with its own planted fault where it has one
UNIT_BUILD = $(abspath $(BUILD))/units_tb

unit-tests:
	$(MAKE) -C tb/net run old-queue old-frame-start old-sfd-start phy-planted BUILD=$(UNIT_BUILD)/net
	$(MAKE) -C tb/bridge run planted BUILD=$(UNIT_BUILD)/bridge
	$(MAKE) -C tb/posted run BUILD=$(UNIT_BUILD)/posted
	$(MAKE) -C tb/capture run planted shared shared-planted arm-early cke-reset cke-reset-planted reset-phases reset-phases-planted prefetch prefetch-planted served-planted \
	  abort abort-planted room room-planted BUILD=$(UNIT_BUILD)/capture
	$(MAKE) -C tb/encoder run fault BUILD=$(UNIT_BUILD)/encoder
	$(MAKE) -C tb/output run planted BUILD=$(UNIT_BUILD)/output
	$(MAKE) -C tb/sdram_model_test run BUILD=$(UNIT_BUILD)/sdram_model
	$(MAKE) -C tb/review_grown run planted BUILD=$(UNIT_BUILD)/review_grown
	$(MAKE) -C tb/timebase run planted BUILD=$(UNIT_BUILD)/timebase
	$(MAKE) -C tb/tile_regs run planted BUILD=$(UNIT_BUILD)/tile_regs

# The host tool against the testbench, through the host pipe
host-e2e: tb-top-build
	LUNETTE_TB=$(TB_TOP_BIN) python3 -m pytest -q -p no:cacheprovider tests/test_host_e2e.py

test: lint model-test lane-test compiler-test accuracy-smoke unit-tests reset-decode-check tb-short tb-slot2-planted \
      host-e2e four-state synth cdc-check reset-check enable-check ports-test pinout-check pack rgmii-probe-test mutants

# Asynchronous set/reset inputs of the netlist against the argued cones
reset-check: synth
	python3 tools/check_async_resets.py --netlist $(FLOW_DIR)/lunette.json --list flow/async_resets.toml

pack: synth
	mkdir -p $(FLOW_DIR)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) \
	  --json $(FLOW_DIR)/lunette.json --pack-only -q -l $(FLOW_DIR)/pack/pack.log
	grep -A40 "Device utilisation" $(FLOW_DIR)/pack/pack.log | head -45

# Full-size runs, outside CI: every seed placed and routed, the committed
# seed's bitstream, the lane out of context, 100,000-step accuracy runs, the
# long testbench, unit utilization, line coverage and the netlist smoke test
ACCURACY_CASES := $(patsubst tests/cases/circuits/%,tests/cases/%,$(wildcard tests/cases/circuits/*.json))

ooc-lane:
	OUT=$(BUILD)/lane/ooc flow/lane_ooc.sh

accuracy: model-test
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model runner
	PYTHONPATH=tools python3 -m lunette.accuracy --steps 100000 --work $(BUILD)/accuracy \
	  --json $(BUILD)/accuracy/figures.json \
	  --listed tests/cases/accuracy_listed_misses.txt $(ACCURACY_CASES)

accuracy-smoke: model-test
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model runner
	for c in buck inverter_rl back_to_back lcl_drive; do \
	  $(BUILD)/model/lunette_model run tests/cases/$$c.json --steps 5000 || exit 1; done

# Coefficient rounding: nearest against row sums kept, every circuit
accuracy-rounding: model-test
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model runner
	PYTHONPATH=tools python3 -m lunette.rounding --work $(BUILD)/rounding \
	  tests/cases/circuits/*.json > $(BUILD)/rounding.txt; status=$$?; cat $(BUILD)/rounding.txt; exit $$status

# the longest stages first, so that make -j starts them first; the bitstream
# stage waits for the seeds
FULL_STAGES := seeds tb-wrap coverage netlist-smoke tb-long accuracy ooc-units ooc-bridge-seeds ooc-lane bitstream

# Each stage of make full is timed, and its time and exit status go to
# $(BUILD)/full_times.txt. Run it with -k so that one failing stage does not
# stop the others.
full: $(addprefix timed-,$(FULL_STAGES))

timed-tb-long timed-tb-wrap: timed-tb-top-build
timed-bitstream: timed-seeds
timed-tb-long timed-tb-wrap: export TB_TOP_PREBUILT = 1

timed-%:
	@mkdir -p $(BUILD)
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory $* || status=$$?; \
	  echo "$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/full_times.txt; \
	  exit $$status

include tb/verilator.mk
include tb/top/top.mk
include verif/murphi/model.mk
include flow/ooc_units.mk
include flow/rgmii_probe/probe.mk
include tb/icarus/icarus.mk
include tb/top/coverage.mk
include tb/netlist/netlist.mk
