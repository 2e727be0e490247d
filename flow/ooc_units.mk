# Every unit alone, out of context, at a third above its clock: clk_sol units
# at 100 MHz, clk_sys and receive-clock units at 167, clk_mem at 133 and the
# DAC links at 67. Each run reads the whole file list and elaborates only its
# unit. The tile is run with stand-in lanes, which the lane pair run covers.
# The default placer is used, because the static one does not settle the
# block RAMs of the network stack.

OOC_UNITS_DIR ?= $(BUILD)/ooc_units
OOC_JOBS      ?= 6

# unit : first clock=MHz : further clocks
OOC_UNITS := \
  lane_pair:clk=100: \
  tile:clk=100: \
  input_former:clk=100: \
  switch_groups:clk=100: \
  output_unit:clk_sol=100:clk_dac=67 \
  encoder:clk=100: \
  dac_link:clk=67: \
  step_counter:clk=100: \
  step_follower:clk=167: \
  gate_sampler:clk=167: \
  safety:clk_sol=100:clk_sys=167 \
  system_regs:clk=167: \
  bus_crossing:clk_src=167:clk_dst=100 \
  commit_crossing:clk_sys=167:clk_sol=100 \
  phy_clock_monitor:clk_rx=167:clk_sys=167 \
  net_stack:clk_sys=167:clk_rx=167 \
  udp_bridge:clk=167: \
  phy_manager:clk=167: \
  capture_core:clk_mem=133:clk_sol=100,clk_sys=167 \
  sdram_ctrl:clk=133:

.PHONY: ooc-units ooc-bridge-seeds

$(OOC_UNITS_DIR)/tile.f: rtl/files.f
	mkdir -p $(OOC_UNITS_DIR)
	grep -v -e '^rtl/lane' -e '^\s*#' rtl/files.f > $@
	echo flow/ooc_lane_stub.sv >> $@

# The DDR output cells must drive a pad, so out of context the network stack
# takes our simulation models of them, which synthesize to fabric registers.
# Its frame buffer still needs the EBR primitive, whose black box is taken
# from the installed cell library alone.
$(OOC_UNITS_DIR)/ddr.f: rtl/files.f
	mkdir -p $(OOC_UNITS_DIR)
	grep -v -e '^\s*#' rtl/files.f > $@
	echo tb/models/IDDRX1F.sv >> $@
	echo tb/models/ODDRX1F.sv >> $@
	awk '/^\(\* blackbox \*\)$$/ { held = $$0; next } /^module PDPW16KD\(/ { copy = 1; print held } \
	  copy { print } copy && /^endmodule/ { copy = 0 }' \
	  $$(yosys-config --datdir)/lattice/cells_bb_ecp5.v > $(OOC_UNITS_DIR)/pdpw16kd_bb.v
	grep -q '^endmodule' $(OOC_UNITS_DIR)/pdpw16kd_bb.v
	echo $(abspath $(OOC_UNITS_DIR))/pdpw16kd_bb.v >> $@

ooc-unit-%: $(OOC_UNITS_DIR)/tile.f $(OOC_UNITS_DIR)/ddr.f
	@entry=$$(echo "$(OOC_UNITS)" | tr ' ' '\n' | grep "^$*:"); \
	clock=$$(echo $$entry | cut -d: -f2); extra=$$(echo $$entry | cut -d: -f3 | tr ',' ' '); \
	list=rtl/files.f; [ $* = tile ] && list=$(OOC_UNITS_DIR)/tile.f; \
	[ $* = net_stack ] && list=$(OOC_UNITS_DIR)/ddr.f; \
	own=0; [ $* = net_stack ] && own=1; \
	if OOC_OWN_CELLS=$$own PLACER=heap EXTRA_CLOCKS="$$extra" OOC_DIR=$(OOC_UNITS_DIR) flow/ooc.sh $* $$list $${clock%%=*} $${clock#*=} \
	  > $(OOC_UNITS_DIR)/$*.out 2>&1; then echo PASS; else echo FAIL; fi > $(OOC_UNITS_DIR)/$*.verdict

ooc-units:
	mkdir -p $(OOC_UNITS_DIR)
	$(MAKE) --no-print-directory -j $(OOC_JOBS) $(foreach unit,$(OOC_UNITS),ooc-unit-$(firstword $(subst :, ,$(unit))))
	python3 tools/ooc_table.py $(OOC_UNITS_DIR) $(foreach unit,$(OOC_UNITS),$(firstword $(subst :, ,$(unit)))) \
	  > $(OOC_UNITS_DIR)/table.txt; status=$$?; cat $(OOC_UNITS_DIR)/table.txt; exit $$status

# The bridge alone on seeds 1 to 8, with the flow of ooc-units, to show how
# far its figure moves with the placement. Every seed must reach 167 MHz.
BRIDGE_SEEDS := 1 2 3 4 5 6 7 8
BRIDGE_SEEDS_DIR = $(OOC_UNITS_DIR)/bridge_seeds

ooc-bridge-seed-%:
	mkdir -p $(BRIDGE_SEEDS_DIR)
	PLACER=heap OOC_DIR=$(BRIDGE_SEEDS_DIR)/seed$* flow/ooc.sh udp_bridge rtl/files.f clk 167 $* \
	  > $(BRIDGE_SEEDS_DIR)/seed$*.out 2>&1 || true

ooc-bridge-seeds:
	mkdir -p $(BRIDGE_SEEDS_DIR)
	$(MAKE) --no-print-directory -j $(OOC_JOBS) $(foreach seed,$(BRIDGE_SEEDS),ooc-bridge-seed-$(seed))
	python3 tools/ooc_table.py $(BRIDGE_SEEDS_DIR) $(foreach seed,$(BRIDGE_SEEDS),seed$(seed)/udp_bridge) \
	  > $(BRIDGE_SEEDS_DIR)/table.txt; status=$$?; cat $(BRIDGE_SEEDS_DIR)/table.txt; exit $$status
