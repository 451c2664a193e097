# Murphi protocol models

MURPHI_BUILD := build/murphi
MURPHI_MODELS := channel_messages update_pipeline
MURPHI_BINARIES := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)
MURPHI_THREADS := 4
MURPHI_SECONDS := 300

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass)

# Install rumur when it is missing
$(MURPHI_BUILD)/rumur.version:
	mkdir -p $(MURPHI_BUILD)
	if ! command -v rumur > /dev/null; then apt-get update && apt-get install -y rumur; fi
	rumur --version > $@

# The message model ends in a settled state, so only a stuck state is a deadlock there.
# The pipeline model keeps cycling and states its progress as a liveness property.
$(MURPHI_BUILD)/channel_messages.c: MURPHI_DEADLOCK := stuck
$(MURPHI_BUILD)/update_pipeline.c: MURPHI_DEADLOCK := off

# Generate and compile the verifiers
$(MURPHI_BUILD)/%.c: model/murphi/%.m $(MURPHI_BUILD)/rumur.version
	@echo "murphi: generating $@"
	rumur --threads $(MURPHI_THREADS) --deadlock-detection $(MURPHI_DEADLOCK) --output $@ $<

$(MURPHI_BINARIES): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each verifier, failing on an error, a crash or a run over the time limit
$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%
	@echo "murphi: checking $* (limit $(MURPHI_SECONDS) s)"
	@rm -f $@
	@status=0; timeout $(MURPHI_SECONDS) $(abspath $<) > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$*.log; then \
	  grep -A3 "error trace for\|violated" $(MURPHI_BUILD)/$*.log | head -20; \
	  echo "murphi: $* FAILED (exit $$status, log $(MURPHI_BUILD)/$*.log)"; exit 1; \
	fi
	@grep "states, .* rules fired" $(MURPHI_BUILD)/$*.log
	@echo "murphi: $* passed"
	@touch $@

# The message model must find the order fault when the release stops waiting for fills
.PHONY: model-case
model-case: $(MURPHI_BUILD)/rumur.version
	mkdir -p $(MURPHI_BUILD)/case
	sed -f tests/cases/murphi_release_early.sed model/murphi/channel_messages.m > $(MURPHI_BUILD)/case/channel_messages.m
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuck --output $(MURPHI_BUILD)/case/channel_messages.c $(MURPHI_BUILD)/case/channel_messages.m
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/case/channel_messages $(MURPHI_BUILD)/case/channel_messages.c -lpthread
	@status=0; timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/case/channel_messages > $(MURPHI_BUILD)/case/channel_messages.log 2>&1 || status=$$?; \
	if grep -q "No error found" $(MURPHI_BUILD)/case/channel_messages.log; then \
	  echo "murphi: the bad input passed, so the model misses the fault"; exit 1; \
	fi; \
	grep -m1 -i "violated\|failed\|error" $(MURPHI_BUILD)/case/channel_messages.log; \
	echo "murphi: the bad input fails as it must (exit $$status)"
