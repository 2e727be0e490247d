# Bit-exact model library, unit tests and runner

BUILD ?= ../build/model
SINE_DIR ?= src
JOBS ?= 3

CXX ?= g++
CXXFLAGS ?= -O2 -g
CXXFLAGS += -std=c++17 -Wall -Wextra -Iinclude -I$(SINE_DIR)

LIBRARY_SOURCES := lane.cpp tables.cpp system.cpp image.cpp pwm.cpp accuracy.cpp \
                   reference.cpp case.cpp
TEST_SOURCES := $(notdir $(wildcard tests/*.cpp))

LIBRARY := $(BUILD)/liblunette_model.a
TESTS := $(BUILD)/lunette_tests
RUNNER := $(BUILD)/lunette_model

LIBRARY_OBJECTS := $(LIBRARY_SOURCES:%.cpp=$(BUILD)/obj/%.o)
TEST_OBJECTS := $(TEST_SOURCES:%.cpp=$(BUILD)/obj/tests/%.o)

.PHONY: all lib tests runner check clean
all: lib tests runner
lib: $(LIBRARY)
tests: $(TESTS)
runner: $(RUNNER)

check: $(TESTS)
	$(TESTS)

$(SINE_DIR)/sine_table.inc:
	@echo "$@ is missing, generate it with tools/gen_sine.py" >&2
	@false

$(BUILD)/obj/tables.o: $(SINE_DIR)/sine_table.inc

$(BUILD)/obj/%.o: src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(BUILD)/obj/tests/%.o: tests/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -Itests -MMD -MP -c $< -o $@

$(LIBRARY): $(LIBRARY_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(TESTS): $(TEST_OBJECTS) $(LIBRARY)
	$(CXX) $(CXXFLAGS) -o $@ $(TEST_OBJECTS) $(LIBRARY)

$(RUNNER): $(BUILD)/obj/main.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) -o $@ $^

clean:
	rm -rf $(BUILD)

-include $(wildcard $(BUILD)/obj/*.d $(BUILD)/obj/tests/*.d)
