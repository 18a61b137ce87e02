# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Crosby-ROS
# -----------------------------------------------------------------------------

ROS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF  ?= signoff
PYTHON   ?= python3
JOBS     ?= 8

.PHONY: all test vectors model-test bench function early ci ci-rest signoff measure-base measure-eco measure-eco2 clean power-sources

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

# The ECO rounds repair on the parasitics that sign-off extracts, so each
# round is preceded by a timing run of the command. Those runs are
# measurements for the next round and may fail; the ECO fails when their
# parasitics are missing.
ROS_FINAL   = $(ROS_WORK)/results/ihp-sg13g2/ros/eco3
ROS_MEASURE = $(SIGNOFF) run signoff/ros.toml -j $(JOBS) --only slack,electrical

measure-base: final
	-$(ROS_MEASURE) -D results=$(ROS_RESULTS) --out build/signoff/full1
	test -f build/signoff/full1/parasitics/slow_1p08V_125C.spef

measure-eco: measure-base eco
	-$(ROS_MEASURE) -D results=$(ROS_WORK)/results/ihp-sg13g2/ros/eco --out build/signoff/eco_timing
	test -f build/signoff/eco_timing/parasitics/slow_1p08V_125C.spef

measure-eco2: measure-eco eco2
	-$(ROS_MEASURE) -D results=$(ROS_WORK)/results/ihp-sg13g2/ros/eco2 --out build/signoff/eco2_timing
	test -f build/signoff/eco2_timing/parasitics/slow_1p08V_125C.spef

signoff: measure-eco2 eco3
	$(SIGNOFF) run signoff/ros.toml -j $(JOBS) --out build/signoff/ros
	$(MAKE) check-offlist ROS_RESULTS=$(ROS_FINAL)
	$(MAKE) check-layers ROS_LAYER_ODB=$(ROS_FINAL)/6_final.odb ROS_LAYER_GDS=$(ROS_FINAL)/6_final.gds
	$(MAKE) check-scan ROS_SCAN_DESIGN=$(ROS_FINAL)/6_final.odb
	$(MAKE) check-fourstate check-latency
	$(MAKE) views

clean:
	rm -rf build/flow build/signoff

# =============================================================================
# Chip feed points for IR drop
# =============================================================================

ROS_POWER_ODB ?= $(ROS_RESULTS)/6_final.odb

power-sources:
	ROS_POWER_ODB=$(ROS_POWER_ODB) ROS_POWER_TOML=signoff/ros_power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
