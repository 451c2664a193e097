# Flow from synthesis to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))platform.mk

FLOW_WORK := $(PROJECT_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/gap_recovery/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/gap_recovery/base
FLOW_CORES ?= 8

# The platform resets DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       $(FLOW_ARGS)

.PHONY: synth floorplan place check-place check-floorplan check-floorplan-bad place-image final-image layout-picture cts grt route eco eco-planted final

# Each stage starts again from the database that the stage before saved.
define run_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@awk '$$3 == "cells" { print "synth: " $$1 " cells, " $$2 " um2 with the macros"; exit }' $(FLOW_REPORTS)/synth_stat.txt
endef

synth: platform
	$(run_synth)

$(FLOW_RESULTS)/1_synth.odb: | platform
	$(run_synth)

floorplan: $(FLOW_RESULTS)/1_synth.odb | platform
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb | platform
	$(ORFS) do-floorplan

# An unconstrained endpoint, an SDC query that finds nothing, a misplaced
# macro or a loose supply pin stops the flow after placement, in either mode.
define run_checks
	CHECK_SDC=$(PROJECT_ROOT)/constraints/func.sdc $(ORFS) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check_func
	CHECK_SDC=$(PROJECT_ROOT)/constraints/shift.sdc $(ORFS) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=3_check_shift
endef

define run_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(run_checks)
endef

place: $(FLOW_RESULTS)/2_floorplan.odb | platform
	$(run_place)

$(FLOW_RESULTS)/3_3_place_gp.odb: | $(FLOW_RESULTS)/2_floorplan.odb platform
	$(run_place)

check-place:
	$(run_checks)

FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	openroad -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py --require-chains \
	  --odb $(FLOORPLAN_ODB) --synth-odb $(FLOW_RESULTS)/1_synth.odb --config $(PROJECT_ROOT)/flow/config.mk

# Routing on M9, or a core sized from the netlist in place of the frozen outline, must fail the
# same check, each on its own line.
check-floorplan-bad:
	! openroad -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py --require-chains \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config $(PROJECT_ROOT)/flow/config.mk \
	  --config $(PROJECT_ROOT)/tests/cases/max_routing_layer_m9.mk > $(FLOW_REPORTS)/check_floorplan_bad_m9.txt
	grep -q '^check_floorplan: FAIL MAX_ROUTING_LAYER is M9' $(FLOW_REPORTS)/check_floorplan_bad_m9.txt
	! openroad -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py --require-chains \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config $(PROJECT_ROOT)/flow/config.mk \
	  --config $(PROJECT_ROOT)/tests/cases/core_utilization.mk > $(FLOW_REPORTS)/check_floorplan_bad_outline.txt
	grep -q '^check_floorplan: FAIL CORE_UTILIZATION is 50 ' $(FLOW_REPORTS)/check_floorplan_bad_outline.txt

place-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb IMAGE_PNG=$(FLOW_REPORTS)/place_gp.png \
	  openroad -no_init -exit $(PROJECT_ROOT)/flow/scripts/place_image.tcl

# The README's floorplan picture: cells by unit, macros, M7 straps and bump pads.
layout-picture:
	openroad -python -exit $(PROJECT_ROOT)/scripts/layout_picture.py --odb $(FLOW_RESULTS)/6_final.odb \
	  --bumps $(PROJECT_ROOT)/signoff/gap_recovery.bumps.toml --out $(PROJECT_ROOT)/runs/layout.png

# Hold buffers by the path that each sits on, with sign-off's power per instance where a full
# sign-off run has written it.
HOLD_ODB ?= $(FLOW_RESULTS)/6_final.odb
HOLD_POWER ?= $(PROJECT_ROOT)/build/signoff/full/power/instances.tsv

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	openroad -python -exit $(PROJECT_ROOT)/scripts/hold_buffers.py --odb $(HOLD_ODB) \
	  $(if $(wildcard $(HOLD_POWER)),--power $(HOLD_POWER))

# A hold buffer whose path cannot be traced must fail the count.
hold-buffers-bad:
	@mkdir -p $(PROJECT_ROOT)/build/hold_fault
	openroad -python -exit $(PROJECT_ROOT)/tests/cases/hold_buffer_cut.py $(HOLD_ODB) $(PROJECT_ROOT)/build/hold_fault/cut.odb
	! openroad -python -exit $(PROJECT_ROOT)/scripts/hold_buffers.py --odb $(PROJECT_ROOT)/build/hold_fault/cut.odb \
	  > $(PROJECT_ROOT)/build/hold_fault/cut.log 2>&1
	grep -q 'hold_buffers: FAIL .* not traced' $(PROJECT_ROOT)/build/hold_fault/cut.log
	@echo "hold-buffers-bad: the cut hold buffer was caught"

# Hold slack of every endpoint at the fast corner, as the flow reads it at a stage (HOLD_STAGE,
# on global routing run again, or on HOLD_SPEF), for scripts/hold_correlation.py.
HOLD_STAGE ?= 5_1_grt
HOLD_SPEF ?=

.PHONY: hold-endpoints
hold-endpoints:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/hold_endpoints.tcl RUN_LOG_NAME_STEM=hold_endpoints_$(HOLD_STAGE) \
	  HOLD_STAGE=$(HOLD_STAGE) HOLD_SPEF=$(HOLD_SPEF)

final-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_RESULTS)/6_final.odb IMAGE_PNG=$(FLOW_REPORTS)/final.png IMAGE_WIRES=1 \
	  openroad -no_init -exit $(PROJECT_ROOT)/flow/scripts/place_image.tcl

# Placement repair, the clock tree with timing repair after it, then routing.
# A stage's database is made when it is missing; the named targets always rerun.
RUN_CTS = $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
RUN_GRT = $(ORFS) do-5_1_grt
RUN_ROUTE = $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
RUN_ECO = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
          $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply && \
          $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
RUN_FINAL = $(ORFS) do-6_final.sdc do-6_report elapsed do-gds

cts $(FLOW_RESULTS)/4_cts.odb: | $(FLOW_RESULTS)/3_3_place_gp.odb platform
	$(RUN_CTS)

grt $(FLOW_RESULTS)/5_1_grt.odb: | $(FLOW_RESULTS)/4_cts.odb platform
	$(RUN_GRT)

route $(FLOW_RESULTS)/5_route.odb: | $(FLOW_RESULTS)/5_1_grt.odb platform
	$(RUN_ROUTE)

# The timing ECO on the routed database writes the database that the final stage reads.
eco $(FLOW_RESULTS)/6_1_fill.odb: | $(FLOW_RESULTS)/5_route.odb platform
	$(RUN_ECO)

# The ECO on a copy of the routed database in which one scan link misses hold
# (tests/cases/eco_hold_miss.sdc). Its buffer repair must meet hold and route with no marker,
# and the same check must fail on the database before the repair.
ECO_PLANTED_WORK := $(PROJECT_ROOT)/build/eco_planted
ECO_PLANTED_RESULTS := $(ECO_PLANTED_WORK)/results/asap7/gap_recovery/base
ECO_PLANTED_CHECK = ECO_CHECK_DRC=$(ECO_PLANTED_WORK)/reports/asap7/gap_recovery/base/5_6_eco_repair_drc.rpt \
  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_check.tcl

eco-planted: FLOW_WORK := $(ECO_PLANTED_WORK)
eco-planted: export GAP_ECO_REPAIR = 1
eco-planted: | $(FLOW_RESULTS)/5_route.odb platform
	rm -rf $(ECO_PLANTED_WORK)
	mkdir -p $(ECO_PLANTED_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_PLANTED_RESULTS)/5_route.odb
	cat $(FLOW_RESULTS)/5_route.sdc $(PROJECT_ROOT)/tests/cases/eco_hold_miss.sdc > $(ECO_PLANTED_RESULTS)/5_route.sdc
	$(RUN_ECO)
	@echo "eco-planted: checking the repaired database"
	ECO_CHECK_ODB=6_1_fill.odb ECO_CHECK_SDC=6_1_fill.sdc $(ECO_PLANTED_CHECK) RUN_LOG_NAME_STEM=eco_check
	@echo "eco-planted: the same check must fail on the database before the repair"
	! ECO_CHECK_ODB=5_5_eco_apply.odb ECO_CHECK_SDC=5_5_eco_apply.sdc $(ECO_PLANTED_CHECK) RUN_LOG_NAME_STEM=eco_check_before
	grep -q '^eco_check: FAIL hold misses' $(ECO_PLANTED_WORK)/logs/asap7/gap_recovery/base/eco_check_before.log
	@echo "eco-planted: PASS"

final $(FLOW_RESULTS)/6_final.gds: | $(FLOW_RESULTS)/6_1_fill.odb platform
	$(RUN_FINAL)

# Cells and area by unit, from a synthesis of its own that keeps each unit's module.
# Slang names a module after its instance. Each $$$$ reaches the flow's make as $$, which it
# reads as one $. A keep size of 10^9 keeps no module but the named ones.
UNIT_WORK := $(PROJECT_ROOT)/build/flow_units
UNIT_MODULES := channel_update$$$$gap_recovery.u_update deadline_heap$$$$gap_recovery.u_heap \
  request_issuer$$$$gap_recovery.u_issuer hold_buffer$$$$gap_recovery.u_hold \
  feed_ingress$$$$gap_recovery.u_feed fill_ingress$$$$gap_recovery.u_fill \
  output_merge$$$$gap_recovery.u_merge ring_node$$$$gap_recovery.u_ring \
  ring_bridge$$$$gap_recovery.u_bridge control_registers$$$$gap_recovery.u_control

.PHONY: size-by-unit
size-by-unit: $(FLOW_RESULTS)/1_synth.odb | platform
	$(ORFS) WORK_HOME=$(UNIT_WORK) SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=1000000000 \
	  SYNTH_KEEP_MODULES='$(UNIT_MODULES)' do-yosys-canonicalize do-yosys
	$(PYTHON3) $(PROJECT_ROOT)/scripts/size_by_unit.py \
	  --stat $(UNIT_WORK)/reports/asap7/gap_recovery/base/synth_stat.txt \
	  --flat-stat $(FLOW_REPORTS)/synth_stat.txt \
	  --liberty $(M7_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_2*.lib* \
	    $(M7_PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeram_256x128,fakeram7_256x32,fakeregfile_64x64}.lib
