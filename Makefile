# Pamir-UTX build

SHELL := /bin/bash
.DEFAULT_GOAL := check
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8

-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include tools/sim.mk

.PHONY: check model-test signoff-function signoff-mutants

# Run the reference model's tests, which also regenerate the cases
model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

# Judge the lock, the design description and the testbench
signoff-function:
	signoff run signoff/utx.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/function

# Draw mutants and run the testbench against each
signoff-mutants:
	signoff run signoff/utx.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# Run what every landing must pass: the model's tests, the testbench and
# its mutants, the flow to placement with its checks, and equivalence
check: model-test signoff-function signoff-mutants ci-flow equivalence
