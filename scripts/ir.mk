# -----------------------------------------------------------------------------
# ir.mk  Static IR drop at coarser chip feeds
# -----------------------------------------------------------------------------

ROS_ROOT       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIGNOFF        ?= signoff
ROS_IR_RESULTS ?= build/flow/results/ihp-sg13g2/ros/signed
ROS_IR_ODB     ?= $(ROS_IR_RESULTS)/6_final.odb
ROS_IR_DIR     ?= build/ir_feeds
ROS_IR_JOBS    ?= 2

.PHONY: ir-feeds
.PRECIOUS: $(ROS_ROOT)/$(ROS_IR_DIR)/%_power.toml $(ROS_ROOT)/$(ROS_IR_DIR)/%.toml

# =============================================================================
# Feeds
# =============================================================================

# Each feed names the chip straps that it keeps out of the 151.2 um grid of
# each net. The ring feed keeps only their crossings with the ring sides.
ROS_IR_FEEDS ?= base step2 step4 step8 middle ring

ROS_IR_ENV_base   =
ROS_IR_ENV_step2  = ROS_POWER_STEP=2
ROS_IR_ENV_step4  = ROS_POWER_STEP=4
ROS_IR_ENV_step8  = ROS_POWER_STEP=8
ROS_IR_ENV_middle = ROS_POWER_STEP=10 ROS_POWER_FIRST=5
ROS_IR_ENV_ring   = ROS_POWER_RING=1

# =============================================================================
# Feed points and configurations
# =============================================================================

$(ROS_ROOT)/$(ROS_IR_DIR)/%_power.toml: $(ROS_ROOT)/scripts/power_sources.tcl
	mkdir -p $(dir $@)
	cd $(ROS_ROOT) && ROS_POWER_ODB=$(ROS_IR_ODB) ROS_POWER_TOML=$(ROS_IR_DIR)/$*_power.toml $(ROS_IR_ENV_$*) \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl

# The power file of each feed replaces the signed-off one, because included
# files can't override each other.
$(ROS_ROOT)/$(ROS_IR_DIR)/%.toml: $(ROS_ROOT)/$(ROS_IR_DIR)/%_power.toml $(ROS_ROOT)/signoff/ros.toml
	sed -e 's|"signoff/ros_power.toml"|"$(ROS_IR_DIR)/$*_power.toml"|' \
	    -e 's|^results *=.*|results = "$(ROS_IR_RESULTS)"|' \
	    $(ROS_ROOT)/signoff/ros.toml > $@
	grep -q '$(ROS_IR_DIR)/$*_power.toml' $@

# =============================================================================
# Runs
# =============================================================================

# A feed that breaks the limit fails the command, and the study goes on. A
# run whose solver wrote no voltages fails here.
ir-feed-%: $(ROS_ROOT)/$(ROS_IR_DIR)/%.toml
	-cd $(ROS_ROOT) && $(SIGNOFF) run $(ROS_IR_DIR)/$*.toml -v -j $(ROS_IR_JOBS) \
	  --only parasitics,power,ir --out build/signoff/ir_$* | tee $(ROS_IR_DIR)/$*.log
	test -s $(ROS_ROOT)/build/signoff/ir_$*/ir/VDD.voltage.csv
	test -s $(ROS_ROOT)/build/signoff/ir_$*/ir/VSS.voltage.csv

ir-feeds: $(addprefix ir-feed-,$(ROS_IR_FEEDS))
