# Murphi models of the host protocol (make model, make model-flaw, make model-mutants)

MURPHI_DIR := verif/murphi
BUILD ?= build
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_CC := cc -O2 -mcx16
MURPHI_RUMUR := rumur --deadlock-detection off
MURPHI_COMMA := ,

.PHONY: model model-messages model-pipeline model-flaw model-mutants murphi-tools

# Passing runs
# $(1) model name
define murphi-pass
	mkdir -p $(MURPHI_BUILD)
	$(MURPHI_RUMUR) --threads 2 --output $(MURPHI_BUILD)/$(1).c $(MURPHI_DIR)/$(1).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	timeout 300 $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log
	grep -q 'No error found' $(MURPHI_BUILD)/$(1).log
	@echo "$(1): $$(grep -E 'states, [0-9]+ rules fired' $(MURPHI_BUILD)/$(1).log)"
endef

model: model-messages model-pipeline

# rumur comes from Debian's package of that name
murphi-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	command -v rumur > /dev/null

model-messages model-pipeline model-flaw model-mutants: murphi-tools

model-messages:
	$(call murphi-pass,messages)

model-pipeline:
	$(call murphi-pass,pipeline)

# Variants that must fail with one given message. The edit must change the
# model, otherwise the variant would pass for the wrong reason.
# $(1) run name, $(2) model, $(3) sed program, $(4) expected message
define murphi-fail
	mkdir -p $(MURPHI_BUILD)
	sed $(3) $(MURPHI_DIR)/$(2).m > $(MURPHI_BUILD)/$(1).m
	! cmp -s $(MURPHI_DIR)/$(2).m $(MURPHI_BUILD)/$(1).m
	$(MURPHI_RUMUR) --threads 1 --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	status=0; timeout 300 $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log || status=$$?; test $$status -eq 1
	grep -qF '$(4)' $(MURPHI_BUILD)/$(1).log
	@echo "$(1): failed as expected, $(4)"
endef

# Protocol and pipeline flaws
model-flaw:
	$(call murphi-fail,flaw-open-duplicate,messages,-e 's/^  OpenFix: true;/  OpenFix: false;/' -e 's/^  HostResets: 1;/  HostResets: 0;/',request executed twice or out of order in one session)
	$(call murphi-fail,flaw-open-reset,messages,-e 's/^  OpenFix: true;/  OpenFix: false;/',request of an older session executed after a newer open was answered)
	$(call murphi-fail,flaw-no-bypass,pipeline,-e 's/^  Bypass: true;/  Bypass: false;/',parse classified a request differently from the message rules)
	$(call murphi-fail,flaw-no-parse-stall,pipeline,-e 's/^  ParseStall: true;/  ParseStall: false;/',parse classified a request differently from the message rules)
	$(call murphi-fail,flaw-no-bypass-write,pipeline,-e 's/^  Bypass: true;/  Bypass: false;/' -e 's/^  AnyFrame: true;/  AnyFrame: false;/',parse classified a request differently from the message rules)
	$(call murphi-fail,flaw-no-parse-stall-write,pipeline,-e 's/^  ParseStall: true;/  ParseStall: false;/' -e 's/^  AnyFrame: true;/  AnyFrame: false;/',parse classified a request differently from the message rules)
	$(call murphi-fail,flaw-no-bus-wait,pipeline,-e 's/^  BusWait: true;/  BusWait: false;/',two requests own the register bus)
	$(call murphi-fail,flaw-reopen-same-nonce,messages,-e 's/^  ReopenNewNonce: true;/  ReopenNewNonce: false;/',host got a response to a number it never sent)

# Planted errors, one for each check that no flaw above reaches
model-mutants:
	$(call murphi-fail,mutant-reply-data,messages,-e 's/^    r.data := m.data;/    r.data := 0;/',reply data differs from the write)
	$(call murphi-fail,mutant-reply-kind,messages,-e 's/^  r.op := m.kind;/  r.op := Write;/',reply is for another kind of request)
	$(call murphi-fail,mutant-reply-number,messages,-e 's/^  r.op := m.kind;/  r.op := m.kind; r.seq := MaxSeq;/',host got a response to a number it never sent)
	$(call murphi-fail,mutant-first-number,messages,-e 's/^      host.seq := 0;/      host.seq := 1;/' -e 's/^    bridge.expected := 1;/    bridge.expected := 2;/',session did not start at its first request)
	$(call murphi-fail,mutant-no-advance,messages,-e 's/^  bridge.expected := m.seq + 1;/  bridge.expected := m.seq;/',bridge rejected the outstanding request for its number)
	$(call murphi-fail,mutant-stream-start,messages,-e 's/^    bridge.streamNext := m.first;/    bridge.streamNext := 0;/',host got a packet outside the requested range)
	$(call murphi-fail,mutant-packet-data,messages,-e 's/^  r.data := Capture(bridge.streamNext);/  r.data := 0;/',readout packet data differs from capture)
	$(call murphi-fail,mutant-no-retransmit,messages,-e 's/^  host.phase != Idle$$/  false/',liveness property "host can always finish its work" violated)
	$(call murphi-fail,mutant-response-source,pipeline,-e 's/(respond.response$(MURPHI_COMMA) respond.expected)/(respond.after.cache$(MURPHI_COMMA) respond.expected)/',response differs from the message rules)
	$(call murphi-fail,mutant-stream-kept,pipeline,-e '0$(MURPHI_COMMA)/^        undefine stream;/s//        -- stream kept/',packet of a readout the host was not told about)
	$(call murphi-fail,mutant-stream-kept-told,pipeline,-e '0$(MURPHI_COMMA)/^        undefine stream;/s//        -- stream kept/' -e '0$(MURPHI_COMMA)/^        undefine told;/s//        -- told kept/',packet of an older session)
	$(call murphi-fail,mutant-stream-stuck,pipeline,-e 's/^        stream.next := stream.next + 1;/        stream.next := stream.next;/',packet out of order)
	$(call murphi-fail,mutant-stream-priority,pipeline,-e 's/^    grantRespond := transmit = Idle \& !isundefined(respond.request.kind);/    grantRespond := transmit = Idle \& !isundefined(respond.request.kind) \& isundefined(stream.seq);/',packet overtook a waiting response)
	$(call murphi-fail,mutant-reference-kept,pipeline,-e '0$(MURPHI_COMMA)/^    reference := tables;/s//    -- reference kept/',idle pipeline agrees with the message rules)
	$(call murphi-fail,mutant-orphan-stuck,pipeline,-e 's/^    busDone := bus.pending \& ack;/    busDone := bus.pending \& ack \& !bus.orphan;/',liveness property "pipeline can drain" violated)
