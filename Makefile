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
include $(ROS_ROOT)/scripts/ir.mk
include $(ROS_ROOT)/flow/noise.mk
include $(ROS_ROOT)/scripts/measure.mk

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

test: model-test check-offlist-selftest check-fourstate check-fourstate-selftest check-latency check-latency-selftest check-layers-selftest check-eco-left-selftest check-measure-selftest \
      check-antennas-gds-selftest

# =============================================================================
# Sign-off runs
# =============================================================================

bench:
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --early $(ROS_RESULTS)/3_place.odb --out build/signoff/early

# =============================================================================
# Continuous integration
# =============================================================================

ci: test ci-rest

ci-rest: function place check-offlist check-floorplan check-floorplan-selftest check-scan check-scan-selftest early

# =============================================================================
# Whole sign-off from a clean checkout
# =============================================================================

# The flow runs to GDS, the ECO stage repairs what sign-off's timing groups
# still report, and the signed database then faces the whole command and the
# project's own checks. ROS_SIGNOFF_ARGS can add --record.
ROS_FINAL = $(ROS_SIGNED)

signoff: eco
	$(MAKE) check-offlist-all
	$(MAKE) check-layers ROS_LAYER_ODB=$(ROS_FINAL)/6_final.odb ROS_LAYER_GDS=$(ROS_FINAL)/6_final.gds
	$(MAKE) check-scan ROS_SCAN_DESIGN=$(ROS_FINAL)/6_final.odb
	$(MAKE) check-fourstate check-latency check-gate-stuck
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --out build/signoff/ros $(ROS_SIGNOFF_ARGS)
	$(MAKE) power-table clock-report
	$(MAKE) views
	$(MAKE) views-check views-check-selftest
	$(MAKE) check-antennas-gds ROS_ANTENNA_GDS=$(ROS_FINAL)/6_final.gds ROS_ANTENNA_ODB=$(ROS_FINAL)/6_final.odb

clean:
	rm -rf build/flow build/signoff

# =============================================================================
# Chip feed points for IR drop
# =============================================================================

ROS_POWER_ODB ?= $(ROS_RESULTS)/6_final.odb

power-sources:
	ROS_POWER_ODB=$(ROS_POWER_ODB) ROS_POWER_TOML=signoff/ros_power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
