# FPGA flow for lunette_top on the LFE5U-85F, speed grade 7, CABGA554

TOP       ?= lunette_top
RTL_FILES ?= rtl/files.f
LPF       ?= constraints/lunette.lpf
FLOW_DIR  ?= build/flow
SEED      ?= 1
SEEDS     ?= 1 2 3 4
TRELLIS_DB ?= /usr/local/share/trellis/database

STAGE      = python3 tools/stage.py --stamps build/stamps
RTL_HEADERS := $(shell find rtl -name '*.svh' -o -name '*.vh' 2>/dev/null | sort)
YOSYS_LIB := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
export TMPDIR ?= /tmp

.PHONY: pinout pinout-check ports port-check port-test synth cdc-check pnr timing bitstream seeds

# Pin and bank plan
pinout:
	$(STAGE) --name pinout --inputs tools/pinout.py $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json \
	  --outputs $(LPF) doc/pinout.rst \
	  --cmd "python3 tools/pinout.py --database $(TRELLIS_DB) --lpf $(LPF) --rst doc/pinout.rst"

pinout-check:
	mkdir -p $(FLOW_DIR)/pinout
	python3 tools/pinout.py --database $(TRELLIS_DB) \
	  --lpf $(FLOW_DIR)/pinout/lunette.lpf --rst $(FLOW_DIR)/pinout/pinout.rst
	diff -u $(LPF) $(FLOW_DIR)/pinout/lunette.lpf
	diff -u doc/pinout.rst $(FLOW_DIR)/pinout/pinout.rst
	python3 tools/frozen_pins.py --frozen constraints/release_1_0_pins.txt $(LPF) $(FLOW_DIR)/pinout/lunette.lpf

# Top-level ports against the LPF
ports:
	mkdir -p $(FLOW_DIR)
	$(STAGE) --name ports --list $(RTL_FILES) --inputs $(RTL_HEADERS) --outputs $(FLOW_DIR)/ports.json \
	  --cmd "yosys -q -l $(FLOW_DIR)/ports.log -p 'read_slang -v $(YOSYS_LIB) -f $(RTL_FILES) --top $(TOP); \
	         hierarchy -top $(TOP); write_json $(FLOW_DIR)/ports.json'"

port-check: ports
	python3 tools/check_ports.py --netlist $(FLOW_DIR)/ports.json --lpf $(LPF) --top $(TOP)

port-test: ports
	tools/test_check_ports.sh $(FLOW_DIR)/ports.json $(LPF)

# Synthesis
LANES := $(shell sed -n 's/^ *localparam int LANES *= *\([0-9]*\);.*/\1/p' rtl/lunette_pkg.sv)

synth:
	mkdir -p $(FLOW_DIR)
	$(STAGE) --name synth --list $(RTL_FILES) --inputs $(RTL_HEADERS) flow/keep_copies.ys \
	  --outputs $(FLOW_DIR)/lunette.json \
	  --cmd "yosys -q -l $(FLOW_DIR)/synth.log -p 'read_slang -v $(YOSYS_LIB) -f $(RTL_FILES) --top $(TOP); \
	         script flow/keep_copies.ys; synth_ecp5 -nowidelut -top $(TOP) -json $(FLOW_DIR)/lunette.json; tee -o $(FLOW_DIR)/synth_stat.txt stat'"
	python3 tools/check_ports.py --netlist $(FLOW_DIR)/lunette.json --lpf $(LPF) --top $(TOP)
	python3 tools/check_copies.py --lanes $(LANES) $(FLOW_DIR)/lunette.json

# Clock-domain crossings of the netlist against the crossing list
cdc-check: synth
	python3 tools/cdc_check.py --netlist $(FLOW_DIR)/lunette.json --list flow/crossings.toml \
	  > $(FLOW_DIR)/cdc.txt; status=$$?; cat $(FLOW_DIR)/cdc.txt; exit $$status

# Place and route, one seed
SEED_DIR = $(FLOW_DIR)/seed$(SEED)

# router1: on the floorplanned design router2 stalled at about 9,000 overused
# wires while router1 routed seed 1 in 25 minutes
ROUTER ?=

# Clocks with no interior paths (clk_sys90, clk_mem_pin) are checked against
# their derived constraint.
TIMING_CLOCKS ?= --clock clk_sys=125 --clock clk_sys90=125 --clock clk_sol=75 --clock clk_dac=50 \
                 --clock clk_mem=100 --clock clk_mem_pin=100 --clock 'clk_rx|rgmii_rxc=125'

# Routed delay bounds of the crossings, which nextpnr does not time. The
# detailed report gives the arrival at every register input, so each crossing
# endpoint is matched through the netlist to its entry of flow/crossings.toml
# and held to that entry's own bound, and an endpoint that no entry lists
# fails. Hold (--hold) comes from the same arrivals. For each clock the smallest
# same-clock min arrival is compared with the hold time of its register in the
# Trellis speed 7 data, without clock skew, which nextpnr does not model. A
# report without the detailed section falls back to the tightest bound of each
# pair of clocks on the pair's worst path, and fails with hold not analysed.
TIMING_CROSSINGS ?= --crossings flow/crossings.toml --netlist $(FLOW_DIR)/lunette.json --hold

# The old report is removed first because a failing run may not rewrite it.
# The default placer is used: on the whole design the static placer never
# legalized the block RAMs (RAM overlap stayed at 33 % after 2,400 iterations).
pnr: synth
	mkdir -p $(SEED_DIR)
	$(STAGE) --name pnr-seed$(SEED) --inputs $(FLOW_DIR)/lunette.json $(LPF) flow/floorplan.py \
	  flow/reset_copies.py flow/placement_dump.py --outputs $(SEED_DIR)/lunette.config $(SEED_DIR)/report.json \
	  --cmd "rm -f $(SEED_DIR)/lunette.config $(SEED_DIR)/report.json $(SEED_DIR)/pnr.log; \
	         PLACEMENT_DIR=$(SEED_DIR) nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(LPF) \
	           --json $(FLOW_DIR)/lunette.json --textcfg $(SEED_DIR)/lunette.config \
	           --report $(SEED_DIR)/report.json --detailed-timing-report --seed $(SEED) --threads 2 \
	           --pre-place flow/floorplan.py --pre-route flow/reset_copies.py \
	           --pre-route flow/placement_dump.py \
	           --placed-svg $(SEED_DIR)/placed.svg $(ROUTER) -q -l $(SEED_DIR)/pnr.log"

timing: synth
	mkdir -p $(SEED_DIR)
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory pnr SEED=$(SEED)
	python3 tools/timing_report.py --report $(SEED_DIR)/report.json --log $(SEED_DIR)/pnr.log \
	  $(TIMING_CLOCKS) $(TIMING_CROSSINGS) > $(SEED_DIR)/timing.txt; \
	  status=$$?; cat $(SEED_DIR)/timing.txt; exit $$status

# The committed seed's routed configuration packed into a bitstream by
# ecppack, read back by ecpunpack and packed again to the same bytes
# (tools/check_bitstream.py). It packs the committed seed only when that seed
# met timing, and under make full it runs only when the seeds stage passed,
# which a release needs anyway. The stage fails when ecppack fails, and the
# report gives ecppack's exit status and the bitstream's size.
COMMITTED_SEED = $(firstword $(SEEDS))
BITSTREAM_DIR = $(FLOW_DIR)/bitstream

bitstream:
	mkdir -p $(BITSTREAM_DIR)
	@verdict=$$(cat $(FLOW_DIR)/seed$(COMMITTED_SEED).verdict 2>/dev/null || echo MISSING); \
	  echo "committed seed $(COMMITTED_SEED): $$verdict"; [ "$$verdict" = PASS ]
	python3 tools/check_bitstream.py --config $(FLOW_DIR)/seed$(COMMITTED_SEED)/lunette.config \
	  --netlist $(FLOW_DIR)/lunette.json --top $(TOP) --out $(BITSTREAM_DIR) \
	  > $(BITSTREAM_DIR)/bitstream.txt; status=$$?; cat $(BITSTREAM_DIR)/bitstream.txt; exit $$status

# Every seed is reported. The first one is the committed seed and must pass,
# and at least one of the others must pass too. The seeds run side by side,
# because nextpnr uses about one core.
seed-%:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory timing SEED=$* \
	  > $(FLOW_DIR)/seed$*.out 2>&1; then echo PASS; else echo FAIL; fi > $(FLOW_DIR)/seed$*.verdict

seeds: synth
	rm -f $(foreach seed,$(SEEDS),$(FLOW_DIR)/seed$(seed).verdict)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(words $(SEEDS)) \
	  $(addprefix seed-,$(SEEDS))
	@committed=$(firstword $(SEEDS)); others=0; failed=0; rm -f $(FLOW_DIR)/seeds.txt; \
	for seed in $(SEEDS); do \
	  result=$$(cat $(FLOW_DIR)/seed$$seed.verdict 2>/dev/null || echo MISSING); \
	  echo "seed $$seed: $$result" | tee -a $(FLOW_DIR)/seeds.txt; \
	  if [ $$seed = $$committed ]; then [ $$result = PASS ] || failed=1; \
	  elif [ $$result = PASS ]; then others=$$((others + 1)); fi; \
	done; \
	[ $$failed = 0 ] && [ $$others -ge 1 ]
