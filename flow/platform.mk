# Seven-metal platform

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON3 ?= python3

KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
M7_PLATFORM_DIR := $(PROJECT_ROOT)/build/platform/asap7_m7
M7_TECH_LEF := $(M7_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
M7_PLATFORM_FILES := $(M7_TECH_LEF) \
                     $(M7_PLATFORM_DIR)/rcx_patterns.rules \
                     $(M7_PLATFORM_DIR)/setRC.tcl \
                     $(M7_PLATFORM_DIR)/openRoad/make_tracks.tcl \
                     $(M7_PLATFORM_DIR)/fastroute.tcl

.PHONY: platform test-platform

platform: $(M7_PLATFORM_FILES)

$(M7_PLATFORM_FILES) &: $(PROJECT_ROOT)/scripts/make_platform.py
	$(PYTHON3) $(PROJECT_ROOT)/scripts/make_platform.py --kit $(KIT_PLATFORM_DIR) --out $(M7_PLATFORM_DIR)

# The kit's own LEF must fail the same test.
test-platform: platform
	$(PYTHON3) $(PROJECT_ROOT)/tests/test_platform.py --folder $(M7_PLATFORM_DIR)
	@echo "test-platform: the kit's nine-metal LEF must fail"
	! $(PYTHON3) $(PROJECT_ROOT)/tests/test_platform.py --folder $(M7_PLATFORM_DIR) \
	    --lef $(KIT_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
