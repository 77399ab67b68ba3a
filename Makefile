# Lucerne-FHR build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CHECK_THREADS ?= 4

include tb/bench.mk
include model/model.mk
include tools/port.mk
include tools/port_route.mk
include flow/fhr_port/final.mk
include tools/top.mk
include tools/top_route.mk
include flow/fhr_top/final.mk
include tools/checks.mk
include tools/sims.mk

.PHONY: help ci lock reference-model function-top function-port

help:
	@echo "make ci          the landing checks"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model       the ring protocol models"
	@echo "make place-port  the partition through detailed placement"
	@echo "make place-top   the top through detailed placement"
	@echo "make final-port  the routed partition as DEF and GDS"

# Compare the locked limits
lock:
	signoff lock

# Check the reference model against its own cases
reference-model:
	python3 model/fhr_ref.py --self-test

# Run the design, bench and mutant checks of the top
function-top:
	signoff run signoff/fhr_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff_function_top -j $(CHECK_THREADS)

# Run the design and bench checks of the partition
function-port:
	signoff run signoff/fhr_port.toml --only lock,design,bench --out $(BUILD)/signoff_function_port -j $(CHECK_THREADS)

ci: lock reference-model function-top function-port gate-port gate-port-bad check-floorplan check-floorplan-bad equivalence-port early-port early-top
	@echo "ci: every landing check passed"
