# Proof that the registered domain resets follow the former decode by one cycle, with a planted copy

BUILD ?= ../../build/reset_decode
RTL := ../../rtl

# The real RTL proves by induction of length 2. The planted copy differs only
# once the counter is down to 2, so the search runs to 24 cycles to reach a
# counterexample from reset instead of stopping at an undecided induction.
PROVE = yosys -l $(2)/prove.log -p 'read_slang $(RTL)/lunette_pkg.sv $(1) reset_decode_check.sv --top system_regs; \
          prep -top system_regs; async2sync; flatten; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 24' > /dev/null

# planted fault in a copy of the RTL: the solver reset ends a cycle early
PLANT := s/hold_sol > 4'd1}/hold_sol > 4'd2}/

.PHONY: run planted
run:
	mkdir -p $(BUILD)
	$(call PROVE,$(RTL)/system_regs.sv,$(BUILD))
	grep -q 'Induction step proven: SUCCESS' $(BUILD)/prove.log
	@echo "PASS reset outputs follow the former decode one cycle later"

planted:
	mkdir -p $(BUILD)/planted
	sed "$(PLANT)" $(RTL)/system_regs.sv > $(BUILD)/planted/system_regs.sv
	! cmp -s $(RTL)/system_regs.sv $(BUILD)/planted/system_regs.sv
	$(call PROVE,$(BUILD)/planted/system_regs.sv,$(BUILD)/planted)
	grep -q 'model found for base case: FAIL' $(BUILD)/planted/prove.log
	@echo "PASS planted reset decode refuted"
