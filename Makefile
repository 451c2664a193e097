# gap_recovery build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/gap_recovery.toml
SIGNOFF_JOBS ?= 8

.PHONY: all ci signoff signoff-function signoff-early

all: place

include model/model.mk
include model/murphi/murphi.mk
include tests/unit/unit.mk
include tests/checks.mk
include tb/bench.mk
include flow/flow.mk
include flow/views.mk

# sign-off of the function levels
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

# constraints and taps on the placed database
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# continuous integration
ci:
	bash .ci/run

# the layout from the sources, then every check of the sign-off command and the project's own,
# and the hand-off views
signoff: final
	scripts/signoff_all.sh $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS)
