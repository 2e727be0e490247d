# Icarus bench of the timebase's last-cycle flag, with a planted copy

BUILD ?= ../../build/tb_timebase
RTL := ../../rtl

# planted fault in a copy of the RTL: the flag is loaded one cycle early
PLANT := s/last  <= cycle_next == 7'(PERIOD - 1);/last  <= cycle_next == 7'(PERIOD - 2);/

.PHONY: run planted
run:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_timebase $(RTL)/timebase.sv tb_timebase.sv
	vvp -n $(BUILD)/tb_timebase | tee $(BUILD)/run.log
	grep -q '^PASS last_flag' $(BUILD)/run.log

planted:
	mkdir -p $(BUILD)/planted
	sed "$(PLANT)" $(RTL)/timebase.sv > $(BUILD)/planted/timebase.sv
	! cmp -s $(RTL)/timebase.sv $(BUILD)/planted/timebase.sv
	iverilog -g2012 -o $(BUILD)/planted/tb_timebase $(BUILD)/planted/timebase.sv tb_timebase.sv
	vvp -n $(BUILD)/planted/tb_timebase | tee $(BUILD)/planted/run.log
	grep -q '^FAIL last_flag' $(BUILD)/planted/run.log
