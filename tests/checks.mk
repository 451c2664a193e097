# Scan shift and four-state reset checks

CHECKS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(CHECKS_DIR)..
SCAN_ODB ?= build/flow/results/asap7/gap_recovery/base/3_3_place_gp.odb

.PHONY: scan-sim scan-sim-bad four-state four-state-bad

# shift every chain of the placed database
scan-sim:
	python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --odb $(SCAN_ODB) --build build/scan/shift

# chain order of the placed database, for the pattern generator
.PHONY: scan-order
scan-order:
	openroad -python -exit $(CHECKS_ROOT)/scripts/scan_order.py --odb $(SCAN_ODB) --out build/scan/order.txt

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

# layout checks on a faulty copy of the placed database
LAYOUT_FAULTS := straps slvt utilization lockup
LAYOUT_FAULT_straps := M7: .* straps block
LAYOUT_FAULT_slvt := instances are SLVT
LAYOUT_FAULT_utilization := placed utilization
LAYOUT_FAULT_lockup := links between clock branches without a lockup latch

.PHONY: layout-checks-bad $(addprefix layout-check-bad-,$(LAYOUT_FAULTS))
layout-checks-bad: $(addprefix layout-check-bad-,$(LAYOUT_FAULTS))

# Each fault must fail the floorplan check on its own line.
$(addprefix layout-check-bad-,$(LAYOUT_FAULTS)): layout-check-bad-%:
	@mkdir -p build/layout_faults
	openroad -python -exit $(CHECKS_DIR)cases/layout_fault.py --odb $(SCAN_ODB) --fault $* --out build/layout_faults/$*.odb
	@{ openroad -python -exit $(CHECKS_ROOT)/scripts/check_floorplan.py --require-chains --odb build/layout_faults/$*.odb \
	    --synth-odb $(dir $(SCAN_ODB))1_synth.odb --config $(CHECKS_ROOT)/flow/config.mk; echo $$? >build/layout_faults/$*.status; } 2>&1 \
	    | tee build/layout_faults/$*.log
	@if [ "$$(cat build/layout_faults/$*.status)" = 0 ]; then echo "layout-check-bad-$*: the fault passed"; exit 1; fi
	@grep -Eq 'FAIL .*$(LAYOUT_FAULT_$*)' build/layout_faults/$*.log || { echo "layout-check-bad-$*: failed, but not on the fault"; exit 1; }
	@echo "layout-check-bad-$*: the fault was caught"

# GDS layers
KLAYOUT_PYTHON ?= python3
GDS_LYT := build/platform/asap7_m7/KLayout/asap7.lyt
.PHONY: check-gds check-gds-bad

check-gds:
	$(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_gds.py --gds $(FLOW_RESULTS)/6_final.gds --lyt $(GDS_LYT)

# A box on M8 must fail the GDS check.
check-gds-bad: platform
	@mkdir -p build/gds_fault
	$(KLAYOUT_PYTHON) $(CHECKS_DIR)cases/gds_fault.py build/gds_fault/m8.gds
	@{ $(KLAYOUT_PYTHON) $(CHECKS_ROOT)/scripts/check_gds.py --gds build/gds_fault/m8.gds --lyt $(GDS_LYT); \
	    echo $$? >build/gds_fault/m8.status; } 2>&1 | tee build/gds_fault/m8.log
	@if [ "$$(cat build/gds_fault/m8.status)" = 0 ]; then echo "check-gds-bad: the M8 box passed"; exit 1; fi
	@grep -q 'FAIL M8 (80/0): 1 shapes' build/gds_fault/m8.log || { echo "check-gds-bad: failed, but not on M8"; exit 1; }
	@echo "check-gds-bad: the M8 box was caught"

# clock insertion delay and skew, one corner a session
CLOCK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CORNERS := SS TT FF
.PHONY: check-clock-tree check-clock-tree-bad $(addprefix check-clock-tree-,$(CLOCK_CORNERS))
check-clock-tree: $(addprefix check-clock-tree-,$(CLOCK_CORNERS))

$(addprefix check-clock-tree-,$(CLOCK_CORNERS)): check-clock-tree-%:
	@mkdir -p build/clock_tree
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$* CLOCK_SPEF=build/clock_tree/$*.spef PLATFORM_DIR=$(M7_PLATFORM_DIR) \
	  openroad -no_init -exit $(CHECKS_ROOT)/scripts/clock_tree.tcl 2>&1 | tee build/clock_tree/$*.log; \
	  exit $${PIPESTATUS[0]}

# Delay cells in front of one macro's clock pin must fail on skew.
check-clock-tree-bad:
	@mkdir -p build/clock_tree
	@{ CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=SS CLOCK_SPEF=build/clock_tree/bad.spef PLATFORM_DIR=$(M7_PLATFORM_DIR) CLOCK_EDIT=$(CHECKS_DIR)cases/clock_late_macro.tcl \
	    openroad -no_init -exit $(CHECKS_ROOT)/scripts/clock_tree.tcl; echo $$? >build/clock_tree/bad.status; } 2>&1 \
	    | tee build/clock_tree/bad.log
	@if [ "$$(cat build/clock_tree/bad.status)" = 0 ]; then echo "check-clock-tree-bad: the late macro passed"; exit 1; fi
	@grep -q 'FAIL clk skew' build/clock_tree/bad.log || { echo "check-clock-tree-bad: failed, but not on skew"; exit 1; }
	@echo "check-clock-tree-bad: the late macro was caught"

# placement gate on a shift SDC without the ring clock
.PHONY: check-place-bad

# The unclocked ring registers must fail the gate on their own pins.
check-place-bad:
	@mkdir -p build/place_fault
	sed -f $(CHECKS_DIR)cases/shift_ring_clock_removed.sed $(CHECKS_ROOT)/constraints/shift.sdc \
	  >build/place_fault/shift_ring_clock_removed.sdc
	@{ CHECK_SDC=$(abspath build/place_fault/shift_ring_clock_removed.sdc) $(ORFS) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check_bad; \
	    echo $$? >build/place_fault/status; } 2>&1 | tee build/place_fault/log
	@if [ "$$(cat build/place_fault/status)" = 0 ]; then echo "check-place-bad: the unclocked ring passed"; exit 1; fi
	@grep -Eq 'unconstrained endpoints in .* mode, [1-9][0-9]* on instance pins' build/place_fault/log \
	  || { echo "check-place-bad: failed, but on no register pin"; exit 1; }
	@echo "check-place-bad: the unclocked ring was caught"
