# Reference model tests

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model-test
model-test:
	python3 -m pytest -v -rxX -p no:cacheprovider $(MODEL_DIR)../tests/test_model.py
