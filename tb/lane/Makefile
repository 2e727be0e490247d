# Verilator cross-check of the lane and the lane pair against the bit-exact model

BUILD ?= ../../build/tb_lane
STEPS ?= 20000
SEED ?= 1
JOBS ?= 3

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/lane_coef.sv $(RTL)/lane_round.sv $(RTL)/lane.sv
MODEL_BUILD := $(abspath $(BUILD))/model
# beside the lane build, because a nested one would link the lane's objects
PAIR_BUILD := $(abspath $(BUILD))_pair
MODEL_LIBRARY := $(MODEL_BUILD)/liblunette_model.a
VERILATOR := verilator --cc --exe --build -O2 -j $(JOBS) -Wno-fatal --public-flat-rw

.PHONY: all build run run-lane run-pair model clean
all: build

model:
	$(MAKE) -C ../../model lib BUILD=$(MODEL_BUILD)

build: model
	@# the generated makefiles do not track the library, so relink by hand
	@[ $(BUILD)/Vlane -nt $(MODEL_LIBRARY) ] || rm -f $(BUILD)/Vlane
	@[ $(PAIR_BUILD)/Vlane_pair -nt $(MODEL_LIBRARY) ] || rm -f $(PAIR_BUILD)/Vlane_pair
	$(VERILATOR) --top-module lane -Mdir $(BUILD) -o Vlane \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath ../../model/include)" \
	  $(SOURCES) $(abspath tb_lane.cpp) $(MODEL_LIBRARY)
	$(VERILATOR) --top-module lane_pair -Mdir $(PAIR_BUILD) -o Vlane_pair \
	  -CFLAGS "-std=c++17 -O2 -DLANE_PAIR -I$(abspath ../../model/include)" \
	  $(SOURCES) $(RTL)/lane_pair.sv $(abspath tb_lane.cpp) $(MODEL_LIBRARY)

run: run-lane run-pair

run-lane: build
	$(BUILD)/Vlane --steps=$(STEPS) --seed=$(SEED)

run-pair: build
	$(PAIR_BUILD)/Vlane_pair --steps=$(STEPS) --seed=$(SEED)

clean:
	rm -rf $(BUILD) $(PAIR_BUILD)
