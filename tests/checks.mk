# Scan shift and four-state reset checks

CHECKS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(CHECKS_DIR)..
SCAN_ODB ?= build/flow/results/asap7/gap_recovery/base/3_3_place_gp.odb

.PHONY: scan-sim scan-sim-bad four-state four-state-bad

# shift every chain of the placed database
scan-sim:
	python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --odb $(SCAN_ODB) --build build/scan/shift

# A cut chain link must fail the shift
scan-sim-bad:
	@mkdir -p build/scan
	@{ python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --odb $(SCAN_ODB) --build build/scan/cut \
	    --edit $(CHECKS_DIR)cases/scan_cut_link.sed; echo $$? >build/scan/cut.status; } 2>&1 | tee build/scan/cut.log
	@if [ "$$(cat build/scan/cut.status)" = 0 ]; then echo "scan-sim-bad: the cut chain passed"; exit 1; fi
	@grep -q 'FAILED at bit' build/scan/cut.log || { echo "scan-sim-bad: failed before the shift"; exit 1; }
	@echo "scan-sim-bad: the cut chain was caught"

# known control outputs after reset
four-state:
	python3 $(CHECKS_ROOT)/scripts/four_state_sim.py --build build/fourstate/reset

# An unreset valid register must fail the four-state run on out_tvalid
four-state-bad:
	@mkdir -p build/fourstate
	@{ python3 $(CHECKS_ROOT)/scripts/four_state_sim.py --build build/fourstate/bad \
	    --patch $(CHECKS_DIR)cases/four_state_head_valid_no_reset.patch; echo $$? >build/fourstate/bad.status; } 2>&1 \
	    | tee build/fourstate/bad.log
	@if [ "$$(cat build/fourstate/bad.status)" = 0 ]; then echo "four-state-bad: the unreset register passed"; exit 1; fi
	@grep -q '^out_tvalid unknown at' build/fourstate/bad.log || { echo "four-state-bad: out_tvalid stayed known"; exit 1; }
	@echo "four-state-bad: the unreset register was caught"
