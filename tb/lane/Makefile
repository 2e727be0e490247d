# Verilator cross-check of the lone lane and the lane pair against the bit-exact model

BUILD ?= ../../build/tb_lane
include ../verilator.mk
STEPS ?= 20000
SEED ?= 1
JOBS ?= 3
# the lone lane of a tile is lane LANES - 1
LONE_INDEX ?= 12

RTL := ../../rtl
SOURCES := $(RTL)/lunette_pkg.sv $(RTL)/lane_coef.sv $(RTL)/lane_round.sv $(RTL)/lane.sv
MODEL_BUILD := $(abspath $(BUILD))/model
# beside the lane build, because a nested one would link the lane's objects
PAIR_BUILD := $(abspath $(BUILD))_pair
PLANTED_BUILD := $(abspath $(BUILD))_planted
MODEL_LIBRARY := $(MODEL_BUILD)/liblunette_model.a
VERILATOR := verilator $(VERILATOR_NO_PCH) --cc --exe --build -O2 -j $(JOBS) -Wno-fatal --public-flat-rw
BENCH_FLAGS := -CFLAGS "-std=c++17 -O2 -I$(abspath ../../model/include)"

.PHONY: all build run run-lane run-pair planted model clean
all: build

model:
	$(MAKE) -C ../../model lib BUILD=$(MODEL_BUILD)

build: model
	@# the generated makefiles do not track the library, so relink by hand
	@[ $(BUILD)/Vlane -nt $(MODEL_LIBRARY) ] || rm -f $(BUILD)/Vlane
	@[ $(PAIR_BUILD)/Vlane_pair -nt $(MODEL_LIBRARY) ] || rm -f $(PAIR_BUILD)/Vlane_pair
	$(VERILATOR) --top-module lane -GINDEX=$(LONE_INDEX) -Mdir $(BUILD) -o Vlane $(BENCH_FLAGS) \
	  $(SOURCES) $(abspath tb_lane.cpp) $(MODEL_LIBRARY)
	$(VERILATOR) --top-module lane_pair -Mdir $(PAIR_BUILD) -o Vlane_pair \
	  -CFLAGS "-std=c++17 -O2 -DLANE_PAIR -I$(abspath ../../model/include)" \
	  $(SOURCES) $(RTL)/lane_pair.sv $(abspath tb_lane.cpp) $(MODEL_LIBRARY)

run: run-lane run-pair planted

run-lane: build
	$(BUILD)/Vlane --steps=$(STEPS) --seed=$(SEED)

run-pair: build
	$(PAIR_BUILD)/Vlane_pair --steps=$(STEPS) --seed=$(SEED)

# The lone lane with one more register on result_valid must fail the bench.
planted: model
	@mkdir -p $(PLANTED_BUILD)
	sed -e 's/^\( *\)logic        round_valid;/\1logic        round_valid, round_late;\n\1always_ff @(posedge clk) round_late <= round_valid;/' \
	    -e 's/result_valid   <= round_valid;/result_valid   <= round_late;/' \
	    $(RTL)/lane.sv > $(PLANTED_BUILD)/lane.sv
	@[ $$(grep -c round_late $(PLANTED_BUILD)/lane.sv) -eq 3 ] || \
	  { echo "planted: lane.sv no longer matches the plant"; exit 1; }
	@rm -f $(PLANTED_BUILD)/Vlane
	$(VERILATOR) --top-module lane -GINDEX=$(LONE_INDEX) -Mdir $(PLANTED_BUILD) -o Vlane $(BENCH_FLAGS) \
	  $(RTL)/lunette_pkg.sv $(RTL)/lane_coef.sv $(RTL)/lane_round.sv $(PLANTED_BUILD)/lane.sv \
	  $(abspath tb_lane.cpp) $(MODEL_LIBRARY) > $(PLANTED_BUILD)/build.log
	@if $(PLANTED_BUILD)/Vlane --steps=200 --seed=$(SEED) > $(PLANTED_BUILD)/run.log; then \
	  echo "planted: the late result_valid passed the bench"; exit 1; fi
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(PLANTED_BUILD)/run.log || \
	  { echo "planted: the bench stopped without its count line"; tail -5 $(PLANTED_BUILD)/run.log; exit 1; }
	@echo "planted: late result_valid caught, $$(tail -1 $(PLANTED_BUILD)/run.log)"

clean:
	rm -rf $(BUILD) $(PAIR_BUILD) $(PLANTED_BUILD)
