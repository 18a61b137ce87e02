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
ROS_TCL_DEPS = $(addprefix $(ROS_SCRIPTS)/,floorplan.tcl io_place.tcl macro_place.tcl make_tracks.tcl pdn.tcl port_buffers.tcl \
                 rc_corners.tcl scan_stitch.tcl scan_swap.tcl supply_check.tcl tapcell.tcl)
ROS_LATE_CONFIG = $(ROS_ROOT)/flow/config_route.mk

.PHONY: synth place cts grt route final eco eco-round views pictures check-offlist check-offlist-all check-offlist-selftest check-floorplan check-floorplan-selftest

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
# Stage inputs
# =============================================================================

# Each stage depends on a digest of its own input files, which is rewritten
# only when their content changes. A checkout or copy that only touches the
# files' dates therefore reruns nothing.
ROS_STAMPS = $(ROS_WORK)/stamps

define ROS_STAMP_RULE
$(ROS_STAMPS)/$(1).md5: ros-force
	@mkdir -p $(ROS_STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

ROS_LATE_DEPS = $(ROS_LATE_CONFIG) $(ROS_SCRIPTS)/rc_corners.tcl

$(eval $(call ROS_STAMP_RULE,synth,$(ROS_CELLS)/dont_use.txt $(ROS_RTL_DEPS) $(ROS_SDC_DEPS) $(ROS_CONFIG)))
$(ROS_STAMPS)/synth.md5: | $(ROS_CELLS)/dont_use.txt
$(eval $(call ROS_STAMP_RULE,place,$(ROS_TCL_DEPS) $(ROS_SDC_DEPS) $(ROS_CONFIG)))
$(eval $(call ROS_STAMP_RULE,cts,$(ROS_SCRIPTS)/cts_pre.tcl $(ROS_SCRIPTS)/clock_tree.tcl $(ROS_SCRIPTS)/cts_post.tcl $(ROS_SCRIPTS)/chains.tcl $(ROS_SDC_DEPS) $(ROS_LATE_DEPS)))
$(eval $(call ROS_STAMP_RULE,grt,$(ROS_SCRIPTS)/fastroute.tcl $(ROS_SCRIPTS)/grt_pre.tcl $(ROS_SCRIPTS)/grt_post.tcl $(ROS_SCRIPTS)/macro_diodes.tcl $(ROS_SCRIPTS)/chains.tcl $(ROS_LATE_DEPS)))
$(eval $(call ROS_STAMP_RULE,route,$(ROS_SCRIPTS)/route_pre.tcl $(ROS_SCRIPTS)/route_post.tcl $(ROS_LATE_DEPS)))
$(eval $(call ROS_STAMP_RULE,fill,$(ROS_SCRIPTS)/route_extract.tcl $(ROS_SCRIPTS)/route_eco.tcl $(ROS_SCRIPTS)/mend.tcl $(ROS_SCRIPTS)/macro_diodes.tcl $(ROS_LATE_DEPS)))
$(eval $(call ROS_STAMP_RULE,final,$(ROS_LATE_DEPS)))

.PHONY: ros-force
ros-force:

# =============================================================================
# ORFS stages
# =============================================================================

$(ROS_RESULTS)/1_synth.odb: $(ROS_STAMPS)/synth.md5
	$(ROS_ORFS) clean_synth
	$(ROS_ORFS) synth

$(ROS_RESULTS)/3_place.odb: $(ROS_RESULTS)/1_synth.odb $(ROS_STAMPS)/place.md5
	$(ROS_ORFS) clean_floorplan clean_place
	$(ROS_ORFS) do-floorplan
	$(ROS_ORFS) do-place
	$(call ROS_FIGURES,place)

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

# Clock tree figures (levels, insertion, cells) on the flow's estimate
ROS_CLOCK_FIGURES = $(ROS_ORFS) run RUN_SCRIPT=$(ROS_SCRIPTS)/clock_measure.tcl RUN_LOG_NAME_STEM=ros_$(1)_clock ROS_STAGE=$(1)

$(ROS_RESULTS)/4_cts.odb: $(ROS_RESULTS)/3_place.odb $(ROS_STAMPS)/cts.md5
	$(ROS_ORFS) clean_cts
	$(ROS_ORFS) do-cts
	$(call ROS_FIGURES,cts)
	$(call ROS_CLOCK_FIGURES,cts)

$(ROS_RESULTS)/5_1_grt.odb: $(ROS_RESULTS)/4_cts.odb $(ROS_STAMPS)/grt.md5
	rm -f $(ROS_RESULTS)/5_*
	$(ROS_ORFS) do-5_1_grt
	$(call ROS_FIGURES,grt)
	$(call ROS_CLOCK_FIGURES,grt)

$(ROS_RESULTS)/5_2_route.odb: $(ROS_RESULTS)/5_1_grt.odb $(ROS_STAMPS)/route.md5
	rm -f $(ROS_RESULTS)/5_2_route.odb $(ROS_RESULTS)/5_3_fillcell.odb $(ROS_RESULTS)/5_route.*
	$(ROS_ORFS) do-5_2_route

$(ROS_RESULTS)/5_route.odb: $(ROS_RESULTS)/5_2_route.odb $(ROS_STAMPS)/fill.md5
	rm -f $(ROS_RESULTS)/5_3_fillcell.odb $(ROS_RESULTS)/5_route.*
	$(ROS_ORFS) run RUN_SCRIPT=$(ROS_SCRIPTS)/route_extract.tcl RUN_LOG_NAME_STEM=5_3_route_extract
	$(ROS_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call ROS_FIGURES,route)

$(ROS_RESULTS)/6_final.gds: $(ROS_RESULTS)/5_route.odb $(ROS_STAMPS)/final.md5
	rm -f $(ROS_RESULTS)/6_*
	$(ROS_ORFS) do-finish
	$(ROS_ORFS) do-gds
	$(call ROS_FIGURES,final)

# Figures of a saved stage again, e.g. figures-place
figures-%:
	$(call ROS_FIGURES,$*)

# Failing clk_core setup endpoints of a saved stage by path class, e.g. classes-grt
classes-%:
	$(ROS_ORFS) run RUN_SCRIPT=$(ROS_SCRIPTS)/path_classes.tcl RUN_LOG_NAME_STEM=ros_$*_classes ROS_STAGE=$*

cts: $(ROS_RESULTS)/4_cts.odb

grt: $(ROS_RESULTS)/5_1_grt.odb

route: $(ROS_RESULTS)/5_route.odb

final: $(ROS_RESULTS)/6_final.gds

# =============================================================================
# ECO on the routed design
# =============================================================================

# Sign-off's timing groups measure the routed database. While they report
# misses, a round repairs them on sign-off's own parasitics and violator
# reports and is written as a flow variant of its own (eco_1, eco_2 and so
# on), so that the database before it stays as it was. The variant that
# measures clean is linked as "signed"; misses left after the last round
# stop the stage. A tap moved to another tree net lands within about 0.1 ns
# of its estimate and is trimmed in place by the next round, whose moves
# shift the capture registers of gates on the same net (run record R18),
# hence a fourth round.
ROS_VARIANTS   = $(ROS_WORK)/results/ihp-sg13g2/ros
ROS_SIGNED     = $(ROS_VARIANTS)/signed
ROS_ECO_ROUNDS = 4

# The stage also keeps the margins of the first signed-off database (R05),
# setup at the slow corner and hold at the fast one.
ROS_ECO_MARGINS = setup_slack_ns=0.113 hold_slack_ns=0.031

# A round also taps again an SRAM clock pin whose lead is off the plan
# (retap.tcl), with the lead and tolerance of the flow settings.
ROS_ECO_LEAD           := $(shell sed -n 's/^export ROS_MACRO_CLOCK_LEAD *= *//p' $(ROS_LATE_CONFIG))
ROS_ECO_LEAD_TOLERANCE := $(shell sed -n 's/^export ROS_RETAP_TOLERANCE *= *//p' $(ROS_LATE_CONFIG))

$(eval $(call ROS_STAMP_RULE,eco,$(ROS_SCRIPTS)/eco.tcl $(ROS_SCRIPTS)/retap.tcl $(ROS_SCRIPTS)/grt_pre.tcl $(ROS_SCRIPTS)/mend.tcl $(ROS_SCRIPTS)/macro_diodes.tcl $(ROS_ROOT)/flow/eco_rounds.sh $(ROS_ROOT)/scripts/eco_left.py \
  $(ROS_LATE_DEPS) $(ROS_ROOT)/signoff/ros.toml $(ROS_ROOT)/signoff/ros.limits.toml $(ROS_SDC_DEPS)))

$(ROS_SIGNED)/6_final.odb: $(ROS_RESULTS)/6_final.gds $(ROS_STAMPS)/eco.md5
	rm -rf $(ROS_VARIANTS)/eco_[0-9]* $(ROS_SIGNED)
	ROS_ROOT=$(ROS_ROOT) ROS_VARIANTS=$(ROS_VARIANTS) ROS_RESULTS=$(ROS_RESULTS) SIGNOFF=$(SIGNOFF) \
	  JOBS=$(JOBS) ROS_ECO_ROUNDS=$(ROS_ECO_ROUNDS) ROS_ECO_MARGINS="$(ROS_ECO_MARGINS)" \
	  ROS_ECO_CLOCK_LIBS="$(ROS_MEASURE_LIBS_slow)" ROS_ECO_LEAD=$(ROS_ECO_LEAD) ROS_ECO_LEAD_TOLERANCE=$(ROS_ECO_LEAD_TOLERANCE) \
	  $(ROS_ROOT)/flow/eco_rounds.sh

eco: $(ROS_SIGNED)/6_final.odb

# One round: ROS_ECO_NAME, from the database in ROS_ECO_FROM, with the
# sign-off measurement in ROS_ECO_MEASURE
eco-round:
	rm -rf $(ROS_VARIANTS)/$(ROS_ECO_NAME)
	mkdir -p $(ROS_VARIANTS)/$(ROS_ECO_NAME)
	cp $(ROS_RESULTS)/1_2_yosys.v $(ROS_VARIANTS)/$(ROS_ECO_NAME)/
	$(ROS_ORFS) FLOW_VARIANT=$(ROS_ECO_NAME) run RUN_SCRIPT=$(ROS_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ROS_ECO_SOURCE=$(ROS_ECO_FROM) ROS_ECO_REPORTS=$(ROS_ECO_MEASURE)/timing \
	  ROS_ECO_SPEF="$(ROS_ECO_MEASURE)/parasitics/slow_1p08V_125C.spef $(ROS_ECO_MEASURE)/parasitics/fast_1p32V_m40C.spef" \
	  ROS_ECO_LEADS=$(ROS_ECO_LEADS)
	cp $(ROS_VARIANTS)/$(ROS_ECO_NAME)/6_1_fill.sdc $(ROS_VARIANTS)/$(ROS_ECO_NAME)/6_final.sdc
	$(ROS_ORFS) FLOW_VARIANT=$(ROS_ECO_NAME) do-6_report
	$(ROS_ORFS) FLOW_VARIANT=$(ROS_ECO_NAME) do-gds

# =============================================================================
# Pictures
# =============================================================================

ROS_PICTURES = $(ROS_WORK)/pictures
ROS_PICTURE  = $(ROS_ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(ROS_SCRIPTS)/pictures.tcl RUN_LOG_NAME_STEM=ros_picture_$(1) \
               ROS_PICTURE=$(1) ROS_PICTURE_DB=$(2) ROS_PICTURE_OUT=$(ROS_PICTURES)/$(1).png

pictures:
	mkdir -p $(ROS_PICTURES)
	$(call ROS_PICTURE,placed,$(ROS_RESULTS)/3_place.odb)
	$(call ROS_PICTURE,congestion,$(ROS_SIGNED)/6_final.odb)
	$(call ROS_PICTURE,routed,$(ROS_SIGNED)/6_final.odb)
	$(call ROS_PICTURE,clocktree,$(ROS_SIGNED)/6_final.odb)

# =============================================================================
# Checks
# =============================================================================

ROS_OFFLIST = python3 $(ROS_ROOT)/scripts/check_offlist.py --approved $(ROS_CELLS)/approved.txt \
              $(addprefix --macro ,$(ROS_MACROS))

check-offlist: $(ROS_CELLS)/approved.txt
	@netlists="$$(ls $(ROS_RESULTS)/*.v $(ROS_RESULTS)/*.odb $(ROS_RESULTS)/*.def 2>/dev/null)"; \
	if [ -z "$$netlists" ]; then echo "OFFLIST ERROR no netlist in $(ROS_RESULTS)"; exit 1; fi; \
	$(ROS_OFFLIST) $$netlists

# Every netlist and database that the flow writes, from synthesis to the
# last ECO round
ROS_OFFLIST_STAGES = 1_2_yosys.v 2_1_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb \
                     5_3_fillcell.odb 5_route.odb 6_1_fill.odb 6_final.odb 6_final.v
ROS_OFFLIST_ECO    = 6_1_fill.odb 6_final.odb 6_final.v

check-offlist-all: $(ROS_CELLS)/approved.txt
	@files=""; \
	for stage in $(ROS_OFFLIST_STAGES); do \
	  test -f $(ROS_RESULTS)/$$stage || { echo "OFFLIST ERROR $(ROS_RESULTS)/$$stage is missing"; exit 1; }; \
	  files="$$files $(ROS_RESULTS)/$$stage"; \
	done; \
	for round in $$(ls -d $(ROS_VARIANTS)/eco_[0-9]* 2>/dev/null | sort -V); do \
	  for stage in $(ROS_OFFLIST_ECO); do \
	    test -f $$round/$$stage || { echo "OFFLIST ERROR $$round/$$stage is missing"; exit 1; }; \
	    files="$$files $$round/$$stage"; \
	  done; \
	done; \
	status=0; $(ROS_OFFLIST) $$files > $(ROS_WORK)/offlist_all.log || status=$$?; \
	cat $(ROS_WORK)/offlist_all.log; exit $$status

check-offlist-selftest: $(ROS_CELLS)/approved.txt
	@if $(ROS_OFFLIST) $(ROS_ROOT)/tests/cases/offlist_bad.v > $(ROS_CELLS)/selftest.log; then \
	  cat $(ROS_CELLS)/selftest.log; echo "selftest: the check passed a bad netlist"; exit 1; fi
	@cat $(ROS_CELLS)/selftest.log
	@grep -q "sg13g2_nand4_1 .* 1 " $(ROS_CELLS)/selftest.log || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on the bad netlist, as expected"

ROS_PENDING        ?= $(ROS_ROOT)/signoff/pending
ROS_CHECK_FLOORPLAN = ROS_ODB=$(ROS_RESULTS)/3_place.odb \
                      ROS_FLOORPLAN_ODB=$(ROS_RESULTS)/2_1_floorplan.odb \
                      ROS_SETTINGS=$(ROS_RESULTS)/ros_settings.tcl \
                      openroad -no_init -no_splash -exit $(ROS_ROOT)/scripts/check_floorplan.tcl
ROS_FLOORPLAN_SELFTEST = $(ROS_WORK)/check_floorplan_selftest.log

check-floorplan:
	ROS_PENDING=$(ROS_PENDING) $(ROS_CHECK_FLOORPLAN)

# Swapped aspect, a start utilization missed with no row, and stale rows
check-floorplan-selftest:
	@if ROS_PENDING=$(ROS_PENDING) ROS_CHECK_ASPECT=0.667 $(ROS_CHECK_FLOORPLAN) > $(ROS_FLOORPLAN_SELFTEST) 2>&1; then \
	  cat $(ROS_FLOORPLAN_SELFTEST); echo "selftest: the check passed a swapped aspect"; exit 1; fi
	@grep "FAIL" $(ROS_FLOORPLAN_SELFTEST)
	@grep -q "FAIL aspect" $(ROS_FLOORPLAN_SELFTEST) || { echo "selftest: unexpected message"; exit 1; }
	@grep -q "FAIL outline" $(ROS_FLOORPLAN_SELFTEST) || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on the swapped aspect and outline, as expected"
	@if ROS_PENDING=$(ROS_ROOT)/tests/cases/floorplan_pending_empty.txt $(ROS_CHECK_FLOORPLAN) > $(ROS_FLOORPLAN_SELFTEST) 2>&1; then \
	  cat $(ROS_FLOORPLAN_SELFTEST); echo "selftest: the check passed with no pending row"; exit 1; fi
	@grep "FAIL" $(ROS_FLOORPLAN_SELFTEST)
	@grep -q "^FAIL utilization: .*within 1 point$$" $(ROS_FLOORPLAN_SELFTEST) || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on the unlisted start utilization, as expected"
	@if ROS_PENDING=$(ROS_ROOT)/tests/cases/floorplan_pending_stale.txt $(ROS_CHECK_FLOORPLAN) > $(ROS_FLOORPLAN_SELFTEST) 2>&1; then \
	  cat $(ROS_FLOORPLAN_SELFTEST); echo "selftest: the check passed stale pending rows"; exit 1; fi
	@grep "FAIL" $(ROS_FLOORPLAN_SELFTEST)
	@grep -q "^FAIL aspect: .*but met)$$" $(ROS_FLOORPLAN_SELFTEST) || { echo "selftest: unexpected message"; exit 1; }
	@grep -q "^FAIL pending: floorplan:no_such_item" $(ROS_FLOORPLAN_SELFTEST) || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on a met item and an unknown item listed as pending, as expected"

include $(ROS_ROOT)/flow/views.mk
