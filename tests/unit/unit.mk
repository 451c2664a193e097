# Unit tests of the heap, the issuer and the register ring path

UNIT_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: unit unit-cases

unit:
	python3 $(UNIT_DIR)run_unit.py --build build/unit

# Each bad case in tests/cases must make its unit test fail
unit-cases:
	python3 $(UNIT_DIR)run_unit.py --build build/unit --cases --quiet
