# Verilator cross-check of the lane against the bit-exact model

BUILD ?= ../../build/tb_lane
STEPS ?= 20000
SEED ?= 1
JOBS ?= 3

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/lane_coef.sv $(RTL)/lane_round.sv $(RTL)/lane.sv
MODEL_BUILD := $(abspath $(BUILD))/model
MODEL_LIBRARY := $(MODEL_BUILD)/liblunette_model.a

.PHONY: all build run clean
all: build

build:
	$(MAKE) -C ../../model lib BUILD=$(MODEL_BUILD)
	@# the generated makefile does not track the library, so relink by hand
	@[ $(BUILD)/Vlane -nt $(MODEL_LIBRARY) ] || rm -f $(BUILD)/Vlane
	verilator --cc --exe --build -O2 -j $(JOBS) -Wno-fatal --public-flat-rw \
	  --top-module lane -Mdir $(BUILD) -o Vlane \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath ../../model/include)" \
	  $(SOURCES) $(abspath tb_lane.cpp) $(MODEL_LIBRARY)

run: build
	$(BUILD)/Vlane --steps=$(STEPS) --seed=$(SEED)

clean:
	rm -rf $(BUILD)
