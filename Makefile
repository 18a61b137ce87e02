# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Crosby-ROS
# -----------------------------------------------------------------------------

ROS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF  ?= signoff
PYTHON   ?= python3
JOBS     ?= 8

.PHONY: all test vectors model-test bench function early ci ci-rest signoff clean power-sources

all: place

include $(ROS_ROOT)/flow/flow.mk
include $(ROS_ROOT)/scripts/checks.mk

# =============================================================================
# Model and vectors
# =============================================================================

vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) -m pytest -q model

# =============================================================================
# Project tests (the README's test command)
# =============================================================================

test: model-test check-offlist-selftest check-fourstate check-fourstate-selftest check-latency check-latency-selftest check-layers-selftest

# =============================================================================
# Sign-off runs
# =============================================================================

bench:
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

early: place
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --early $(ROS_RESULTS)/3_place.odb --out build/signoff/early

# =============================================================================
# Continuous integration
# =============================================================================

ci: test ci-rest

ci-rest: function place check-offlist check-floorplan check-floorplan-selftest check-scan check-scan-selftest early

clean:
	rm -rf build/flow build/signoff

# =============================================================================
# Chip feed points for IR drop
# =============================================================================

ROS_POWER_ODB ?= $(ROS_RESULTS)/6_final.odb

power-sources:
	ROS_POWER_ODB=$(ROS_POWER_ODB) ROS_POWER_TOML=signoff/ros_power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
