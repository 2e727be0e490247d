# Trip path of the output unit, from the trip register to the safe frame at the pins

BUILD ?= ../../build/tb_output
include ../verilator.mk
# one compile job each, as in the capture and tile register benches
JOBS ?= 1

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/fp_mul.sv $(RTL)/bank_capture.sv $(RTL)/dac_scale.sv $(RTL)/dac_link.sv \
  $(RTL)/encoder.sv $(RTL)/output_unit.sv ../models/ODDRX1F.sv tb_trip_path.sv
VERILATE := verilator $(VERILATOR_NO_PCH) --binary --timing --timescale 1ps/1ps -O2 -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_trip_path

.PHONY: all run planted clean
all: run

# Every build has its own folder beside the others. A planted build in a folder
# inside the plain build's folder, run beside it, took the plain binary.
run:
	mkdir -p $(BUILD)/plain
	$(VERILATE) -Mdir $(BUILD)/plain -o Vtb $(SOURCES)
	$(BUILD)/plain/Vtb

# A third synchronizer flop adds a clk_dac cycle, which the limit must catch
PLANTED := $(BUILD)/planted

planted:
	mkdir -p $(PLANTED)
	sed -e 's/logic \[1:0\] trip_sync;/logic [2:0] trip_sync;/' -e 's/.trip      (trip_sync\[1\])/.trip      (trip_sync[2])/' \
	  -e 's/trip_sync <= {trip_sync\[0\], trip_async};/trip_sync <= {trip_sync[1:0], trip_async};/' \
	  $(RTL)/output_unit.sv > $(PLANTED)/output_unit.sv
	test $$(diff $(RTL)/output_unit.sv $(PLANTED)/output_unit.sv | grep -c '^>') -eq 3
	$(VERILATE) -Mdir $(PLANTED) -o Vtb $(patsubst $(RTL)/output_unit.sv,$(PLANTED)/output_unit.sv,$(SOURCES))
	@if $(PLANTED)/Vtb > $(PLANTED)/run.log 2>&1; then \
	  echo "FAIL planted third synchronizer flop not caught"; exit 1; \
	elif grep -q "^FAIL safe frame ends" $(PLANTED)/run.log; then \
	  grep "^FAIL safe frame ends" $(PLANTED)/run.log; echo "PASS planted third synchronizer flop caught"; \
	else \
	  tail -5 $(PLANTED)/run.log; echo "FAIL planted third synchronizer flop not caught, the run failed for another reason"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
