# Maia-ECA erasure-decode accumulator: simulation, layout and sign-off
# Tool commands live in tools/*.mk (see tools/README.rst), the hand-off, sign-off and own checks
# that call them in mk/*.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/top.mk
include tools/ci.mk
include tools/equivalence.mk
include tools/checks.mk
include tools/handoff.mk
include mk/checks.mk
include mk/handoff.mk
include mk/budgets.mk
-include model/model.mk

.PHONY: help bench ci early check signoff-bank signoff-top

help:
	@echo "bench          testbench runs in both simulators"
	@echo "model          protocol models (outside CI)"
	@echo "bank-place     bank from synthesis to repaired placement"
	@echo "eca-place      top level from synthesis to repaired placement"
	@echo "ci             what CI runs"

bench:
	bash tests/run_bench.sh

ci:
	bash .ci/run
