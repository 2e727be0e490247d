# Directed cases of the grown schedule: both tiles, the output unit, the commit crossing and the fault latch

BUILD ?= ../../build/review_grown
include ../verilator.mk
JOBS ?= 3

RTL := ../../rtl
SOURCES := $(addprefix $(RTL)/, lunette_pkg.sv lane_coef.sv lane_round.sv lane.sv lane_pair.sv fp_mul.sv \
  input_former.sv switch_groups.sv tile_regs.sv tile_results.sv tile_sequencer.sv tile.sv bank_capture.sv \
  dac_scale.sv dac_link.sv encoder.sv output_unit.sv reset_sync.sv pulse_crossing.sv commit_crossing.sv \
  safety.sv) review_top.sv
VERILATOR := verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module review_top \
  -CFLAGS "-std=c++17 -O2"

.PHONY: all build run planted clean
all: run

build:
	$(VERILATOR) -Mdir $(BUILD) -o Vreview_top $(SOURCES) $(abspath tb_review.cpp)

# the sine table is read from rtl/, so the bench runs from the repository root
run: build
	cd ../.. && $(abspath $(BUILD))/Vreview_top

# Each copy carries one planted fault and must end with FAIL and exit status 1:
# the lone lane left out of the DAC row ports, and the export loaded one cycle late.
PLANTS := $(BUILD)_plants

planted:
	mkdir -p $(PLANTS)/lone $(PLANTS)/export
	sed 's/l < 2 \* pair + 2 && l < LANES;/l < 2 * pair + 2 \&\& l < LANES - 1;/' $(RTL)/tile_results.sv > $(PLANTS)/lone/tile_results.sv
	grep -q 'l < LANES - 1;' $(PLANTS)/lone/tile_results.sv
	sed -e 's/tb_cycle == 7.(EXPORT_CYCLE - 1)/tb_cycle == 7'"'"'(EXPORT_CYCLE)/' \
	    -e 's/else if (tb_cycle == 7.(EXPORT_CYCLE)) begin/else if (tb_cycle == 7'"'"'(EXPORT_CYCLE + 1)) begin/' \
	    $(RTL)/tile.sv > $(PLANTS)/export/tile.sv
	grep -q 'EXPORT_CYCLE + 1)) begin' $(PLANTS)/export/tile.sv
	$(VERILATOR) -Mdir $(PLANTS)/lone/obj -o Vreview_top $(filter-out %/tile_results.sv,$(SOURCES)) \
	  $(abspath $(PLANTS)/lone/tile_results.sv) $(abspath tb_review.cpp) > $(PLANTS)/lone/build.log
	$(VERILATOR) -Mdir $(PLANTS)/export/obj -o Vreview_top $(filter-out %/tile.sv,$(SOURCES)) \
	  $(abspath $(PLANTS)/export/tile.sv) $(abspath tb_review.cpp) > $(PLANTS)/export/build.log
	for plant in lone export; do \
	  (cd ../.. && $(abspath $(PLANTS))/$$plant/obj/Vreview_top) > $(PLANTS)/$$plant/run.log; status=$$?; \
	  grep -E '^[a-z_0-9]+ +[0-9]+ passed +[1-9]' $(PLANTS)/$$plant/run.log | sed "s/^/$$plant: /"; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL after' $(PLANTS)/$$plant/run.log; then \
	    echo "planted fault $$plant was not caught (exit $$status)"; exit 1; fi; \
	done
	@echo "both planted faults caught"

clean:
	rm -rf $(BUILD) $(PLANTS)
