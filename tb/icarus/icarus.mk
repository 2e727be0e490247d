# Four-state run of lunette_top in Icarus Verilog

BUILD            ?= build
FOUR_STATE_BUILD := $(abspath $(BUILD))/icarus
FOUR_STATE_RTL   ?= $(shell grep -v '^\s*\#' rtl/files.f)
# the SDRAM pins are left open here, and the SDRAM model is written for Verilator
FOUR_STATE_SV    := $(filter-out tb/models/sdram_model.sv,$(wildcard tb/models/*.sv)) \
                    $(FOUR_STATE_RTL) tb/icarus/tb_four_state.sv

.PHONY: four-state

# Icarus prints a "sorry" for every unique case and constant select it
# simplifies, so only errors are kept from the compile log.
four-state:
	mkdir -p $(FOUR_STATE_BUILD)
	rm -f $(FOUR_STATE_BUILD)/four_state.vvp $(FOUR_STATE_BUILD)/four_state.log
	iverilog -g2012 -Irtl -s tb_four_state -o $(FOUR_STATE_BUILD)/four_state.vvp \
	  $(FOUR_STATE_SV) > $(FOUR_STATE_BUILD)/compile.log 2>&1 \
	  || { grep -v 'sorry' $(FOUR_STATE_BUILD)/compile.log; tail -3 $(FOUR_STATE_BUILD)/compile.log; exit 1; }
	vvp -n $(FOUR_STATE_BUILD)/four_state.vvp | tee $(FOUR_STATE_BUILD)/four_state.log
	grep -q '^PASS four-state' $(FOUR_STATE_BUILD)/four_state.log
