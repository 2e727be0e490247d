# Line coverage of the RTL from the top-level testbench

COVERAGE_BUILD := $(abspath $(BUILD))/coverage
COVERAGE_BIN := $(COVERAGE_BUILD)/obj/Vtb_top
# own model library, as for the netlist bench
COVERAGE_MODEL := $(COVERAGE_BUILD)/model/liblunette_model.a
COVERAGE_DATA := $(COVERAGE_BUILD)/data
COVERAGE_TIMEOUT ?= 3600
COVERAGE_CPP := $(filter-out %/scenarios_coverage.cpp,$(TB_TOP_CPP)) \
                $(addprefix $(abspath tb/top)/,scenarios_coverage.cpp coverage_writer.cpp)

.PHONY: coverage coverage-build coverage-short coverage-long coverage-report coverage-test

coverage-build:
	mkdir -p $(COVERAGE_BUILD)
	$(MAKE) -C model lib BUILD=$(COVERAGE_BUILD)/model JOBS=$(TB_TOP_JOBS)
	@[ $(COVERAGE_BIN) -nt $(COVERAGE_MODEL) ] || rm -f $(COVERAGE_BIN)
	verilator $(VERILATOR_NO_PCH) --cc --exe --build --timing -O3 --x-assign unique --x-initial unique --coverage-line \
	  -Wno-fatal -j $(TB_TOP_JOBS) --threads 1 --timescale 1ps/1ps -Irtl \
	  --top-module tb_top -Mdir $(COVERAGE_BUILD)/obj -o Vtb_top \
	  -CFLAGS "-O2 -I$(abspath model/include) -I$(abspath tb/top)" \
	  $(TB_TOP_SV) tb/top/coverage_writer.sv $(COVERAGE_CPP) $(COVERAGE_MODEL) \
	  2>&1 | tee $(COVERAGE_BUILD)/build.log | grep -E '^%(Warning|Error)' ; \
	  test -x $(COVERAGE_BIN) && ! grep -q '^%Error' $(COVERAGE_BUILD)/build.log

# Each scenario process writes its own file, named by its process id, into
# the folder of its run. The run's exit status is kept for the report.
coverage-short coverage-long: coverage-%: coverage-build
	rm -rf $(COVERAGE_DATA)/$*
	mkdir -p $(COVERAGE_DATA)/$*
	{ LUNETTE_COVERAGE_DIR=$(COVERAGE_DATA)/$* $(COVERAGE_BIN) --jobs $(TB_TOP_JOBS) \
	    --timeout $(COVERAGE_TIMEOUT) $(if $(filter long,$*),--scale 10) --cases tests/cases 2>&1; \
	  echo $$? > $(COVERAGE_DATA)/$*.status; } | tee $(COVERAGE_DATA)/$*.log

coverage-report:
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_DATA)/short/*.dat \
	  $(COVERAGE_DATA)/long/*.dat
	python3 tools/coverage_report.py --data $(COVERAGE_BUILD)/merged.dat --files rtl/files.f \
	  --waivers tools/coverage_waivers.json --status $(COVERAGE_DATA)/short.status \
	  --status $(COVERAGE_DATA)/long.status --markdown $(COVERAGE_BUILD)/coverage.md

coverage: coverage-short coverage-long
	$(MAKE) coverage-report

# the report on its bad inputs
coverage-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_coverage_report.py
