# -----------------------------------------------------------------------------
# flow.mk  Flow targets for ros, synthesis to GDS
# -----------------------------------------------------------------------------

ROS_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ROS_WORK  ?= $(ROS_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES  = 8

ROS_CONFIG  = $(ROS_ROOT)/flow/config.mk
ROS_RESULTS = $(ROS_WORK)/results/ihp-sg13g2/ros/base
ROS_CELLS   = $(ROS_WORK)/cells
ROS_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ROS_MACROS  = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

ROS_ORFS = cd $(ROS_ROOT) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ROS_CONFIG) NUM_CORES=$(NUM_CORES) ROS_ROOT=$(ROS_ROOT) ROS_WORK=$(ROS_WORK) \
           $(if $(ROS_RTL_FILES),ROS_RTL_FILES="$(ROS_RTL_FILES)")

ROS_RTL_DEPS = $(if $(ROS_RTL_FILES),$(ROS_RTL_FILES),$(wildcard $(ROS_ROOT)/design.json $(ROS_ROOT)/rtl/*))
ROS_SDC_DEPS = $(addprefix $(ROS_ROOT)/constraints/,ros_flow.sdc ros_clocks.sdc ros_ports.sdc)
ROS_SCRIPTS  = $(ROS_ROOT)/flow/scripts
ROS_TCL_DEPS = $(addprefix $(ROS_SCRIPTS)/,floorplan.tcl io_place.tcl macro_place.tcl make_tracks.tcl pdn.tcl \
                 scan_stitch.tcl scan_swap.tcl supply_check.tcl tapcell.tcl)
ROS_LATE_CONFIG = $(ROS_ROOT)/flow/config_route.mk

.PHONY: synth place cts grt route final eco eco2 eco3 views pictures check-offlist check-offlist-selftest check-floorplan check-floorplan-selftest

# =============================================================================
# Approved cells
# =============================================================================

$(ROS_CELLS)/approved.txt $(ROS_CELLS)/dont_use.txt &: $(ROS_ROOT)/scripts/approved_cells.py
	mkdir -p $(ROS_CELLS)
	python3 $< --liberty $(ROS_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --same-cells $(ROS_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
	               $(ROS_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	  --out $(ROS_CELLS) > $(ROS_CELLS).log || { cat $(ROS_CELLS).log; exit 1; }
	tail -n 1 $(ROS_CELLS).log

# =============================================================================
# ORFS stages
# =============================================================================

$(ROS_RESULTS)/1_synth.odb: $(ROS_CELLS)/dont_use.txt $(ROS_RTL_DEPS) $(ROS_SDC_DEPS) $(ROS_CONFIG)
	$(ROS_ORFS) clean_synth
	$(ROS_ORFS) synth

$(ROS_RESULTS)/3_place.odb: $(ROS_RESULTS)/1_synth.odb $(ROS_TCL_DEPS) $(ROS_SDC_DEPS) $(ROS_CONFIG)
	$(ROS_ORFS) clean_floorplan clean_place
	$(ROS_ORFS) do-floorplan
	$(ROS_ORFS) do-place

synth: $(ROS_RESULTS)/1_synth.odb

place: $(ROS_RESULTS)/3_place.odb

# =============================================================================
# Clock tree, routing and finish
# =============================================================================

# Each stage starts from the saved database of the one before and ends with
# its figures, worst paths and (from the tree on) macro read paths.
ROS_STAGES  = place cts grt route final
ROS_REPORTS = $(ROS_WORK)/reports/ihp-sg13g2/ros/base
ROS_FIGURES = $(ROS_ORFS) run RUN_SCRIPT=$(ROS_SCRIPTS)/stage_report.tcl RUN_LOG_NAME_STEM=ros_$(1) ROS_STAGE=$(1) && \
              { printf '%-6s %8s %10s %8s %8s %8s %8s %6s %6s %10s %7s\n' stage wns_slow tns_slow wns_fast \
                  hold_slow hold_fast overflow drc util cell_um2 cells; \
                for stage in $(ROS_STAGES); do file=$(ROS_REPORTS)/ros_$${stage}_figures.txt; [ ! -f $$file ] || cat $$file; done; \
              } > $(ROS_WORK)/stage_figures.txt

$(ROS_RESULTS)/4_cts.odb: $(ROS_RESULTS)/3_place.odb $(ROS_SCRIPTS)/cts_pre.tcl $(ROS_SCRIPTS)/cts_post.tcl \
                          $(ROS_SDC_DEPS) $(ROS_LATE_CONFIG)
	$(ROS_ORFS) clean_cts
	$(ROS_ORFS) do-cts
	$(call ROS_FIGURES,cts)

$(ROS_RESULTS)/5_1_grt.odb: $(ROS_RESULTS)/4_cts.odb $(ROS_SCRIPTS)/fastroute.tcl $(ROS_SCRIPTS)/grt_post.tcl $(ROS_LATE_CONFIG)
	rm -f $(ROS_RESULTS)/5_*
	$(ROS_ORFS) do-5_1_grt
	$(call ROS_FIGURES,grt)

$(ROS_RESULTS)/5_2_route.odb: $(ROS_RESULTS)/5_1_grt.odb $(ROS_SCRIPTS)/route_pre.tcl $(ROS_SCRIPTS)/route_post.tcl
	rm -f $(ROS_RESULTS)/5_2_route.odb $(ROS_RESULTS)/5_3_fillcell.odb $(ROS_RESULTS)/5_route.*
	$(ROS_ORFS) do-5_2_route

$(ROS_RESULTS)/5_route.odb: $(ROS_RESULTS)/5_2_route.odb $(ROS_SCRIPTS)/route_extract.tcl $(ROS_SCRIPTS)/route_eco.tcl
	rm -f $(ROS_RESULTS)/5_3_fillcell.odb $(ROS_RESULTS)/5_route.*
	$(ROS_ORFS) run RUN_SCRIPT=$(ROS_SCRIPTS)/route_extract.tcl RUN_LOG_NAME_STEM=5_3_route_extract
	$(ROS_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call ROS_FIGURES,route)

$(ROS_RESULTS)/6_final.gds: $(ROS_RESULTS)/5_route.odb
	rm -f $(ROS_RESULTS)/6_*
	$(ROS_ORFS) do-finish
	$(ROS_ORFS) do-gds
	$(call ROS_FIGURES,final)

# Figures of a saved stage again, e.g. figures-place
figures-%:
	$(call ROS_FIGURES,$*)

cts: $(ROS_RESULTS)/4_cts.odb

grt: $(ROS_RESULTS)/5_1_grt.odb

route: $(ROS_RESULTS)/5_route.odb

final: $(ROS_RESULTS)/6_final.gds

# =============================================================================
# ECO on the routed design
# =============================================================================

# Each round repairs on sign-off's own parasitics of the database before it
# and is written as a flow variant of its own, so that the database before
# stays as it was. A later round starts from the earlier round's result with
# the parasitics extracted from it, because the nets that a round reroutes
# carry none while it repairs.
ROS_VARIANTS = $(ROS_WORK)/results/ihp-sg13g2/ros

define ROS_ECO_ROUND
$$(ROS_VARIANTS)/$(1)/6_final.gds: $(2)/6_final.odb $$(ROS_SCRIPTS)/eco.tcl
	rm -rf $$(ROS_VARIANTS)/$(1)
	mkdir -p $$(ROS_VARIANTS)/$(1)
	cp $$(ROS_RESULTS)/1_2_yosys.v $$(ROS_VARIANTS)/$(1)/
	$$(ROS_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(ROS_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ROS_ECO_SOURCE=$(2) ROS_ECO_SPEF="$(3)/parasitics/slow_1p08V_125C.spef $(3)/parasitics/fast_1p32V_m40C.spef" \
	  ROS_ECO_REPORTS=$(3)/timing
	cp $$(ROS_VARIANTS)/$(1)/6_1_fill.sdc $$(ROS_VARIANTS)/$(1)/6_final.sdc
	$$(ROS_ORFS) FLOW_VARIANT=$(1) do-6_report
	$$(ROS_ORFS) FLOW_VARIANT=$(1) do-gds

$(1): $$(ROS_VARIANTS)/$(1)/6_final.gds
endef

$(eval $(call ROS_ECO_ROUND,eco,$(ROS_RESULTS),$(ROS_ROOT)/build/signoff/full1))
$(eval $(call ROS_ECO_ROUND,eco2,$(ROS_VARIANTS)/eco,$(ROS_ROOT)/build/signoff/eco_timing))
$(eval $(call ROS_ECO_ROUND,eco3,$(ROS_VARIANTS)/eco2,$(ROS_ROOT)/build/signoff/eco2_timing))

# =============================================================================
# Pictures
# =============================================================================

ROS_PICTURES = $(ROS_WORK)/pictures
ROS_PICTURE  = $(ROS_ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(ROS_SCRIPTS)/pictures.tcl RUN_LOG_NAME_STEM=ros_picture_$(1) \
               ROS_PICTURE=$(1) ROS_PICTURE_DB=$(ROS_RESULTS)/$(2) ROS_PICTURE_OUT=$(ROS_PICTURES)/$(1).png

pictures:
	mkdir -p $(ROS_PICTURES)
	$(call ROS_PICTURE,placed,3_place.odb)
	$(call ROS_PICTURE,congestion,5_1_grt.odb)
	$(call ROS_PICTURE,routed,6_final.odb)

# =============================================================================
# Checks
# =============================================================================

ROS_OFFLIST = python3 $(ROS_ROOT)/scripts/check_offlist.py --approved $(ROS_CELLS)/approved.txt \
              $(addprefix --macro ,$(ROS_MACROS))

check-offlist: $(ROS_CELLS)/approved.txt
	@netlists="$$(ls $(ROS_RESULTS)/*.v $(ROS_RESULTS)/*.odb $(ROS_RESULTS)/*.def 2>/dev/null)"; \
	if [ -z "$$netlists" ]; then echo "OFFLIST ERROR no netlist in $(ROS_RESULTS)"; exit 1; fi; \
	$(ROS_OFFLIST) $$netlists

check-offlist-selftest: $(ROS_CELLS)/approved.txt
	@if $(ROS_OFFLIST) $(ROS_ROOT)/tests/cases/offlist_bad.v > $(ROS_CELLS)/selftest.log; then \
	  cat $(ROS_CELLS)/selftest.log; echo "selftest: the check passed a bad netlist"; exit 1; fi
	@cat $(ROS_CELLS)/selftest.log
	@grep -q "sg13g2_nand4_1 .* 1 " $(ROS_CELLS)/selftest.log || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on the bad netlist, as expected"

ROS_CHECK_FLOORPLAN = ROS_ODB=$(ROS_RESULTS)/3_place.odb \
                      ROS_FLOORPLAN_ODB=$(ROS_RESULTS)/2_1_floorplan.odb \
                      ROS_SETTINGS=$(ROS_RESULTS)/ros_settings.tcl \
                      openroad -no_init -no_splash -exit $(ROS_ROOT)/scripts/check_floorplan.tcl

check-floorplan:
	$(ROS_CHECK_FLOORPLAN)

check-floorplan-selftest:
	@if ROS_CHECK_ASPECT=0.667 $(ROS_CHECK_FLOORPLAN) > $(ROS_WORK)/check_floorplan_selftest.log 2>&1; then \
	  cat $(ROS_WORK)/check_floorplan_selftest.log; echo "selftest: the check passed a swapped aspect"; exit 1; fi
	@grep "FAIL" $(ROS_WORK)/check_floorplan_selftest.log
	@grep -q "FAIL aspect" $(ROS_WORK)/check_floorplan_selftest.log || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on the swapped aspect, as expected"

# =============================================================================
# Hand-off views
# =============================================================================

ROS_VIEW_SOURCE ?= $(ROS_WORK)/results/ihp-sg13g2/ros/eco3
ROS_VIEWS        = $(ROS_ROOT)/build/views
ROS_VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views: $(ROS_VIEW_SOURCE)/6_final.odb $(ROS_SCRIPTS)/views.tcl
	mkdir -p $(ROS_VIEWS)
	for corner in $(ROS_VIEW_CORNERS); do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ROS_ROOT=$(ROS_ROOT) ROS_VIEWS=$(ROS_VIEWS) \
	  ROS_VIEW_ODB=$(ROS_VIEW_SOURCE)/6_final.odb ROS_VIEW_CORNER=$$corner \
	  openroad -no_init -no_splash -exit $(ROS_SCRIPTS)/views.tcl > $(ROS_VIEWS)/$$corner.log 2>&1 \
	  || { tail -20 $(ROS_VIEWS)/$$corner.log; exit 1; }; \
	done
	cp $(ROS_VIEW_SOURCE)/6_final.gds $(ROS_VIEWS)/ros.gds
	cp $(ROS_ROOT)/constraints/ros_*.sdc $(ROS_VIEWS)/
	ls -l $(ROS_VIEWS)
