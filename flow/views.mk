# Hand-off views for chip integration

ifndef FLOW_RESULTS
  $(error flow/views.mk needs FLOW_RESULTS, so include it after flow/flow.mk)
endif

# inputs, from the final database unless named
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_NETLIST ?= $(VIEWS_RESULTS)/6_final.v
VIEWS_PLATFORM_DIR ?= $(M7_PLATFORM_DIR)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views

# A missing input fails the view that reads it, and never starts the flow.
VIEWS_ODB_INPUT := $(wildcard $(VIEWS_ODB))
VIEWS_NETLIST_INPUT := $(wildcard $(VIEWS_NETLIST))

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_MACROS := $(shell sed -n 's/^MACRO_MASTERS = //p' $(PROJECT_ROOT)/flow/config.mk)
ifeq ($(strip $(VIEWS_MACROS)),)
  $(error flow/config.mk names no MACRO_MASTERS)
endif
KLAYOUT_PYTHON ?= python3
VIEWS_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
VIEWS_RUN := $(PYTHON3) $(PROJECT_ROOT)/scripts/views_check.py
VIEWS_ENV := VIEWS_PLATFORM=$(VIEWS_PLATFORM_DIR) VIEWS_MACROS='$(VIEWS_MACROS)'
VIEWS_LYT := $(VIEWS_PLATFORM_DIR)/KLayout/asap7.lyt
VIEWS_TECH_LEF := $(VIEWS_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# outputs
GDS_VIEW := $(VIEWS_DIR)/gds/gap_recovery.gds
LEF_VIEW := $(VIEWS_DIR)/lef/gap_recovery.lef
NETLIST_VIEW := $(VIEWS_DIR)/verilog/gap_recovery.v
PG_NETLIST_VIEW := $(VIEWS_DIR)/verilog/gap_recovery_pg.v
LIB_VIEWS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/gap_recovery_func_$(corner).lib)
SPEF_VIEWS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/gap_recovery_$(corner).spef)
SDC_VIEWS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/gap_recovery_$(mode).sdc)
SCAN_ORDER_VIEW := $(VIEWS_DIR)/scan/gap_recovery_scan_order.txt
VIEWS_TOP := $(VIEWS_DIR)/check/gap_recovery_top.v

.PHONY: views views-check views-check-bad

views: $(GDS_VIEW) $(LEF_VIEW) $(NETLIST_VIEW) $(PG_NETLIST_VIEW) $(LIB_VIEWS) $(SPEF_VIEWS) $(SDC_VIEWS) $(SCAN_ORDER_VIEW)
	@echo "views: every view is in $(VIEWS_DIR)"

# copy the GDS and check its layers
# The copy follows the final database, because naming the flow's GDS here lets make rebuild any missing flow stage.
$(GDS_VIEW): $(VIEWS_ODB_INPUT)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_gds.py --gds $@ --lyt $(VIEWS_LYT) || { rm -f $@; exit 1; }

# copy the netlist
$(NETLIST_VIEW): $(VIEWS_NETLIST_INPUT)
	@mkdir -p $(@D)
	cp $(VIEWS_NETLIST) $@

# write the scan chain order
$(SCAN_ORDER_VIEW): $(VIEWS_ODB_INPUT) $(PROJECT_ROOT)/scripts/scan_order.py
	openroad -python -exit $(PROJECT_ROOT)/scripts/scan_order.py --odb $(VIEWS_ODB) --out $@ || { rm -f $@; exit 1; }

# derive each mode's constraints without drivers and loads
.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/work/views_$(mode).sdc)
$(VIEWS_DIR)/work/views_%.sdc: $(PROJECT_ROOT)/constraints/%.sdc $(PROJECT_ROOT)/scripts/views_sdc.py
	$(PYTHON3) $(PROJECT_ROOT)/scripts/views_sdc.py --sdc $< --out $@

# extract each corner and write its timing model
# Each corner has its own session, because with several corners loaded the model of one takes another's clock arrivals.
$(VIEWS_DIR)/spef/gap_recovery_%.spef $(VIEWS_DIR)/lib/gap_recovery_func_%.lib: $(VIEWS_ODB_INPUT) $(VIEWS_DIR)/work/views_func.sdc \
    $(VIEWS_SCRIPTS)/views_corner.tcl $(VIEWS_SCRIPTS)/views_libs.tcl
	@mkdir -p $(VIEWS_DIR)/spef $(VIEWS_DIR)/lib $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_DIR)/work/views_func.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/gap_recovery_$*.spef \
	  VIEWS_LIB=$(VIEWS_DIR)/lib/gap_recovery_func_$*.lib VIEWS_LIBRARY=gap_recovery_func_$* \
	  $(VIEWS_RUN) --log $(VIEWS_DIR)/logs/corner_$*.log -- openroad -no_init -exit $(VIEWS_SCRIPTS)/views_corner.tcl \
	  || { rm -f $(VIEWS_DIR)/spef/gap_recovery_$*.spef $(VIEWS_DIR)/lib/gap_recovery_func_$*.lib; exit 1; }

# write each mode's constraints with the reference pins resolved
$(VIEWS_DIR)/sdc/gap_recovery_%.sdc: $(VIEWS_DIR)/work/views_%.sdc $(VIEWS_DIR)/spef/gap_recovery_TT.spef $(VIEWS_ODB_INPUT) \
    $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_SCRIPTS)/views_libs.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/spef/gap_recovery_TT.spef VIEWS_SDC=$< VIEWS_OUT=$@ VIEWS_MODE=$* \
	  $(VIEWS_RUN) --log $(VIEWS_DIR)/logs/sdc_$*.log -- openroad -no_init -exit $(VIEWS_SCRIPTS)/views_sdc.tcl \
	  || { rm -f $@; exit 1; }

# write the abstract and the netlist with supplies
$(LEF_VIEW) $(PG_NETLIST_VIEW) &: $(VIEWS_ODB_INPUT) $(VIEWS_SCRIPTS)/views_abstract.tcl
	@mkdir -p $(dir $(LEF_VIEW)) $(dir $(PG_NETLIST_VIEW)) $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(LEF_VIEW) VIEWS_PG_NETLIST=$(PG_NETLIST_VIEW) \
	  $(VIEWS_RUN) --log $(VIEWS_DIR)/logs/abstract.log -- openroad -no_init -exit $(VIEWS_SCRIPTS)/views_abstract.tcl \
	  || { rm -f $(LEF_VIEW) $(PG_NETLIST_VIEW); exit 1; }

# read-back
# The checks read the views as they stand and never build them, so that a missing view fails.
MACRO_CHECKS := $(addprefix views-check-macro-,$(VIEWS_CORNERS))
NETLIST_CHECKS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-check-netlist-$(mode)-$(corner)))
.PHONY: views-check-gds views-check-pg views-check-top $(MACRO_CHECKS) $(NETLIST_CHECKS)

views-check: views-check-gds views-check-pg $(MACRO_CHECKS) $(NETLIST_CHECKS)
	@echo "views-check: every view was read back"

views-check-gds:
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_gds.py --gds $(GDS_VIEW) --lyt $(VIEWS_LYT)

views-check-top:
	$(PYTHON3) $(PROJECT_ROOT)/scripts/views_top.py --netlist $(NETLIST_VIEW) --out $(VIEWS_TOP)

# the LEF and Liberty in OpenROAD, the Liberty alone in OpenSTA
$(MACRO_CHECKS): views-check-macro-%: views-check-top
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_LIB=$(VIEWS_DIR)/lib/gap_recovery_func_$*.lib VIEWS_TOP=$(VIEWS_TOP) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(LEF_VIEW) \
	  $(VIEWS_RUN) --done "views_check: passed" --inputs $(VIEWS_DIR)/lib/gap_recovery_func_$*.lib $(LEF_VIEW) \
	  --log $(VIEWS_DIR)/logs/check_macro_openroad_$*.log -- openroad -no_init -exit $(VIEWS_SCRIPTS)/views_check_macro.tcl
	VIEWS_LIB=$(VIEWS_DIR)/lib/gap_recovery_func_$*.lib VIEWS_TOP=$(VIEWS_TOP) \
	  $(VIEWS_RUN) --done "views_check: passed" --inputs $(VIEWS_DIR)/lib/gap_recovery_func_$*.lib \
	  --log $(VIEWS_DIR)/logs/check_macro_sta_$*.log -- sta -no_init -exit $(VIEWS_SCRIPTS)/views_check_macro.tcl

# the netlist with each corner's parasitics and each mode's constraints in OpenSTA
$(NETLIST_CHECKS): views-check-netlist-%:
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_CORNER=$(lastword $(subst -, ,$*)) VIEWS_NETLIST=$(NETLIST_VIEW) \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/gap_recovery_$(lastword $(subst -, ,$*)).spef \
	  VIEWS_SDC=$(VIEWS_DIR)/sdc/gap_recovery_$(firstword $(subst -, ,$*)).sdc \
	  $(VIEWS_RUN) --done "views_check: passed" --log $(VIEWS_DIR)/logs/check_netlist_$*.log \
	  -- sta -no_init -exit $(VIEWS_SCRIPTS)/views_check_netlist.tcl

# the netlist with supplies in OpenROAD
views-check-pg:
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_PG_NETLIST=$(PG_NETLIST_VIEW) \
	  $(VIEWS_RUN) --done "views_check: passed" --log $(VIEWS_DIR)/logs/check_pg.log \
	  -- openroad -no_init -exit $(VIEWS_SCRIPTS)/views_check_pg.tcl

# broken views
# Each fault must fail its read-back on the line that names it.
VIEWS_BAD := $(VIEWS_DIR)/bad
.PHONY: views-check-bad-lef views-check-bad-spef
views-check-bad: views-check-bad-lef views-check-bad-spef
	@echo "views-check-bad: every broken view was caught"

views-check-bad-lef: views-check-top
	@mkdir -p $(VIEWS_BAD)
	$(PYTHON3) $(PROJECT_ROOT)/tests/cases/views_fault.py lef $(LEF_VIEW) $(VIEWS_BAD)/no_feed_tvalid.lef --name feed_tvalid
	@{ VIEWS_LIB=$(VIEWS_DIR)/lib/gap_recovery_func_TT.lib VIEWS_TOP=$(VIEWS_TOP) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	    VIEWS_LEF=$(VIEWS_BAD)/no_feed_tvalid.lef \
	    $(VIEWS_RUN) --done "views_check: passed" --log $(VIEWS_BAD)/lef.log \
	    -- openroad -no_init -exit $(VIEWS_SCRIPTS)/views_check_macro.tcl; echo $$? >$(VIEWS_BAD)/lef.status; } 2>&1 \
	    | tee $(VIEWS_BAD)/lef.out
	@if [ "$$(cat $(VIEWS_BAD)/lef.status)" = 0 ]; then echo "views-check-bad-lef: the LEF without feed_tvalid passed"; exit 1; fi
	@grep -Eq 'FAIL 1 Liberty ports without a LEF pin feed_tvalid' $(VIEWS_BAD)/lef.out \
	  || { echo "views-check-bad-lef: failed, but not on the missing pin"; exit 1; }
	@echo "views-check-bad-lef: the missing pin was caught"

views-check-bad-spef:
	@mkdir -p $(VIEWS_BAD)
	$(PYTHON3) $(PROJECT_ROOT)/tests/cases/views_fault.py spef $(VIEWS_DIR)/spef/gap_recovery_TT.spef \
	  $(VIEWS_BAD)/no_feed_tvalid.spef --name feed_tvalid
	@{ $(VIEWS_ENV) VIEWS_CORNER=TT VIEWS_NETLIST=$(NETLIST_VIEW) VIEWS_SPEF=$(VIEWS_BAD)/no_feed_tvalid.spef \
	    VIEWS_SDC=$(VIEWS_DIR)/sdc/gap_recovery_func.sdc \
	    $(VIEWS_RUN) --done "views_check: passed" --log $(VIEWS_BAD)/spef.log \
	    -- sta -no_init -exit $(VIEWS_SCRIPTS)/views_check_netlist.tcl; echo $$? >$(VIEWS_BAD)/spef.status; } 2>&1 \
	    | tee $(VIEWS_BAD)/spef.out
	@if [ "$$(cat $(VIEWS_BAD)/spef.status)" = 0 ]; then echo "views-check-bad-spef: the SPEF without feed_tvalid passed"; exit 1; fi
	@grep -Eq 'FAIL 1 loaded drivers without parasitics feed_tvalid' $(VIEWS_BAD)/spef.out \
	  || { echo "views-check-bad-spef: failed, but not on the missing net"; exit 1; }
	@echo "views-check-bad-spef: the missing net was caught"

# figures quoted by doc/integration.rst, from the finished build
.PHONY: integration-figures
integration-figures:
	openroad -python -exit $(PROJECT_ROOT)/scripts/integration_figures.py --build $(PROJECT_ROOT)/build
