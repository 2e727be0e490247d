# Verilator cross-check of the encoder against the bit-exact model

BUILD ?= ../../build/tb_encoder
include ../verilator.mk
STEPS ?= 20000
SEED ?= 1
JOBS ?= 3

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/encoder.sv
MODEL_BUILD ?= $(abspath $(BUILD))/model
MODEL_LIBRARY := $(MODEL_BUILD)/liblunette_model.a

# Planted faults, each in its own copy of the RTL: the rate accumulator steps
# one cycle late, the backlog holds one count more than its limit, and the
# excess of a step with a line write is counted after the clear.
FAULT_BUILD := $(abspath $(BUILD))/fault
FAULT_LATE := s/accumulated >= 8.(STEP_SOL)/accumulated > 8'(STEP_SOL)/
FAULT_LIMIT := s/BACKLOG_LIMIT = 64;/BACKLOG_LIMIT = 65;/
FAULT_CLEAR := s/ && !restart_pending//

.PHONY: all build run saturate fault clean
all: build

build:
	mkdir -p $(BUILD)
	$(MAKE) -C ../../model lib BUILD=$(MODEL_BUILD)
	@# the generated makefile does not track the library, so relink by hand
	@[ $(BUILD)/Vencoder -nt $(MODEL_LIBRARY) ] || rm -f $(BUILD)/Vencoder
	verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wall -Wno-UNUSEDPARAM \
	  --top-module encoder -Mdir $(BUILD) -o Vencoder \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath ../../model/include)" \
	  $(SOURCES) $(abspath tb_encoder.cpp) $(MODEL_LIBRARY)

run: build
	$(BUILD)/Vencoder --steps=$(STEPS) --seed=$(SEED)

# ENCODER_DROPPED held at its largest value for the last part of the run
saturate: build
	$(BUILD)/Vencoder --steps=60000 --seed=$(SEED) --saturate

# The check must fail on every planted copy, and every copy must differ.
define planted
	mkdir -p $(FAULT_BUILD)/$(1)
	sed "$(2)" $(RTL)/encoder.sv > $(FAULT_BUILD)/$(1)/encoder.sv
	! cmp -s $(RTL)/encoder.sv $(FAULT_BUILD)/$(1)/encoder.sv
	verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wno-fatal \
	  --top-module encoder -Mdir $(FAULT_BUILD)/$(1) -o Vencoder \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath ../../model/include)" \
	  $(RTL)/lunette_pkg.sv $(FAULT_BUILD)/$(1)/encoder.sv $(abspath tb_encoder.cpp) $(MODEL_LIBRARY)
	$(FAULT_BUILD)/$(1)/Vencoder --steps=$(STEPS) --seed=$(SEED) > $(FAULT_BUILD)/$(1)/run.log || true
	cat $(FAULT_BUILD)/$(1)/run.log
	grep -q ' [1-9][0-9]* mismatches' $(FAULT_BUILD)/$(1)/run.log
	! grep -q '^PASS' $(FAULT_BUILD)/$(1)/run.log
endef

fault:
	$(MAKE) -C ../../model lib BUILD=$(MODEL_BUILD)
	$(call planted,late,$(FAULT_LATE))
	$(call planted,limit,$(FAULT_LIMIT))
	$(call planted,clear,$(FAULT_CLEAR))

clean:
	rm -rf $(BUILD)
