# Smoke test of the synthesized netlist in Verilator with the top-level bench

NETLIST_BUILD := $(abspath $(BUILD))/netlist
NETLIST_BIN := $(NETLIST_BUILD)/obj/Vtb_top
# the model library is built in this folder, so that make full, which runs
# this stage beside the other testbench stages, never builds it twice at once
NETLIST_MODEL := $(NETLIST_BUILD)/model/liblunette_model.a
YOSYS_SHARE := $(shell yosys-config --datdir)

.PHONY: netlist-synth netlist-verilog netlist-build netlist-smoke

# The synthesis command of the flow, with two changes. The PHY reset count
# is that of the RTL shell, because a netlist keeps its parameters. The nets
# that the bench probes are kept, so that they keep their RTL names.
NETLIST_PROBES := clk_sys clk_sol clk_dac pll0_locked sys_aligned dac_aligned tb_sys tb_sol tb_dac \
                  counts_sys bus_req bus_rsp sol_req sol_rsp sol_region commit rst_sol rst_sys \
                  rst_net_sys phy_lost trip fault_sys u_output.bank_code u_output.bank_safe
NETLIST_KEEP := $(addprefix $(TOP)/w:,$(NETLIST_PROBES))

netlist-synth:
	mkdir -p $(NETLIST_BUILD)
	$(STAGE) --name netlist --list $(RTL_FILES) --inputs $(RTL_HEADERS) flow/keep_copies.ys \
	  --outputs $(NETLIST_BUILD)/lunette.json \
	  --cmd "yosys -q -l $(NETLIST_BUILD)/synth.log -p 'read_slang -v $(YOSYS_LIB) -f $(RTL_FILES) --top $(TOP) \
	         -G PHY_RESET_CYCLES=2000; script flow/keep_copies.ys; \
	         select -assert-count $(words $(NETLIST_PROBES)) $(NETLIST_KEEP); setattr -set keep 1 $(NETLIST_KEEP); \
	         synth_ecp5 -nowidelut -top $(TOP) -json $(NETLIST_BUILD)/lunette.json'"

# The PLL parameters that our model lacks are removed from the Verilog copy.
# The synthesis writes them at the default values of the library, and the
# model does not simulate what they set. The bidirectional SDRAM data pads,
# which synthesis maps to TRELLIS_IO, become our BB model again, because
# Verilator does not take the z test on the enable in the library's model.
PLL_DEFAULTS := CLKOP_TRIM_DELAY CLKOP_TRIM_POL CLKOS_TRIM_DELAY CLKOS_TRIM_POL INT_LOCK_STICKY \
                PLL_LOCK_DELAY PLL_LOCK_MODE REFIN_RESET SYNC_ENABLE

# The copy is replaced only when it changes, so that Verilator, which
# takes about 15 minutes on it, does not run again for nothing.
netlist-verilog: netlist-synth
	yosys -q -p "read_json $(NETLIST_BUILD)/lunette.json; setparam $(addprefix -unset ,$(PLL_DEFAULTS)) t:EHXPLLL; \
	  select -assert-count 16 t:TRELLIS_IO r:DIR=BIDIR %i; chtype -set BB t:TRELLIS_IO; setparam -unset DIR t:BB; \
	  write_verilog -noattr $(NETLIST_BUILD)/lunette_netlist.new.v"
	cmp -s $(NETLIST_BUILD)/lunette_netlist.new.v $(NETLIST_BUILD)/lunette_netlist.v \
	  || mv $(NETLIST_BUILD)/lunette_netlist.new.v $(NETLIST_BUILD)/lunette_netlist.v

# The cell models of yosys are read from its install path, its generic
# cells for the tristate buffers. Those of the PLL, DCCA and DDR cells are
# ours, and DP16KD and MULT18X18D, which yosys has only as blackboxes, are
# in tb/netlist.
NETLIST_SV := $(wildcard tb/models/*.sv) $(YOSYS_SHARE)/simcells.v tb/netlist/cells.sv \
              tb/netlist/DP16KD.sv tb/netlist/MULT18X18D.sv $(NETLIST_BUILD)/lunette_netlist.v tb/netlist/tb_top.sv
NETLIST_CPP := $(TB_TOP_CPP) $(abspath tb/netlist/scenarios_netlist.cpp)

netlist-build: netlist-verilog
	$(MAKE) -C model lib BUILD=$(NETLIST_BUILD)/model JOBS=$(TB_TOP_JOBS)
	@[ $(NETLIST_BIN) -nt $(NETLIST_MODEL) ] || rm -f $(NETLIST_BIN)
	verilator $(VERILATOR_NO_PCH) --cc --exe --build --timing -O3 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(TB_TOP_JOBS) --threads 1 --timescale 1ps/1ps -I$(YOSYS_SHARE)/lattice \
	  --top-module tb_top -Mdir $(NETLIST_BUILD)/obj -o Vtb_top \
	  -CFLAGS "-O1 -I$(abspath model/include) -I$(abspath tb/top)" \
	  $(NETLIST_SV) $(NETLIST_CPP) $(NETLIST_MODEL) 2>&1 | tee $(NETLIST_BUILD)/build.log | grep -E '^%Error' ; \
	  test -x $(NETLIST_BIN) && ! grep -q '^%Error' $(NETLIST_BUILD)/build.log

# Every check must pass, and the frames and the ID read must be among them.
netlist-smoke: netlist-build
	$(NETLIST_BIN) --scenario netlist_smoke --cases tests/cases > $(NETLIST_BUILD)/smoke.log 2>&1; \
	  echo $$? > $(NETLIST_BUILD)/smoke.status
	cat $(NETLIST_BUILD)/smoke.log
	grep -q '^PASS netlist_smoke.frames:' $(NETLIST_BUILD)/smoke.log
	grep -q '^PASS netlist_smoke.identity:' $(NETLIST_BUILD)/smoke.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_BUILD)/smoke.log
	test "$$(cat $(NETLIST_BUILD)/smoke.status)" = 0
