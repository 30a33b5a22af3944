# Collective reduction engine build

.DEFAULT_GOAL := help
SHELL := /bin/bash

-include tools/flow.mk
-include tests/bench.mk
-include model/model.mk

.PHONY: help
help:
	@echo "targets: bench model synth place route views signoff"
