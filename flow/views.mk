# -----------------------------------------------------------------------------
# views.mk  Hand-off views of the signed-off database
# -----------------------------------------------------------------------------

.PHONY: views views-check views-check-selftest

# =============================================================================
# Hand-off views
# =============================================================================

ROS_VIEW_SOURCE  ?= $(ROS_WORK)/results/ihp-sg13g2/ros/signed
ROS_VIEWS        ?= $(ROS_ROOT)/build/views
ROS_VIEW_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ROS_VIEW_MODES    = func shift
ROS_VIEW_LOGS     = $(ROS_VIEWS)/logs

# Sign-off's capacitance scale by corner (maximum, nominal and minimum RC)
ROS_VIEW_C_UNIT_slow_1p08V_125C = 1.12
ROS_VIEW_C_UNIT_typ_1p20V_25C   = 1
ROS_VIEW_C_UNIT_fast_1p32V_m40C = 0.88

ROS_VIEW_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) ROS_ROOT=$(ROS_ROOT) \
               ROS_VIEWS=$(abspath $(ROS_VIEWS)) ROS_VIEW_ODB=$(abspath $(ROS_VIEW_SOURCE))/6_final.odb ROS_MACROS="$(ROS_MACROS)"

# $(call ros_view_session,SCRIPT,LOG,VARIABLES)
ros_view_session = $(ROS_VIEW_ENV) $(3) openroad -no_init -no_splash -threads 1 -exit $(1) \
                   > $(ROS_VIEW_LOGS)/$(2).log 2>&1 || { tail -20 $(ROS_VIEW_LOGS)/$(2).log; exit 1; }

views: $(ROS_VIEW_SOURCE)/6_final.odb $(ROS_VIEW_SOURCE)/6_final.gds \
       $(addprefix $(ROS_SCRIPTS)/,views.tcl views_libs.tcl views_sdc.tcl views_model.tcl \
                                   views_model_sdc.tcl views_gds.py)
	rm -rf $(ROS_VIEWS)/ros.* $(ROS_VIEWS)/ros_* $(ROS_VIEWS)/source.txt $(ROS_VIEW_LOGS) \
	  $(ROS_VIEWS)/check $(ROS_VIEW_SELFTEST)
	mkdir -p $(ROS_VIEW_LOGS)
	echo "$(ROS_VIEW_SOURCE)" > $(ROS_VIEWS)/source.txt
	sha256sum $(ROS_VIEW_SOURCE)/6_final.odb $(ROS_VIEW_SOURCE)/6_final.gds >> $(ROS_VIEWS)/source.txt

	# Layout
	klayout -b -r $(ROS_SCRIPTS)/views_gds.py -rd source=$(ROS_VIEW_SOURCE)/6_final.gds -rd target=$(ROS_VIEWS)/ros.gds \
	  -rd kit=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds -rd macros="$(ROS_MACROS)" \
	  > $(ROS_VIEW_LOGS)/gds.log 2>&1 || { cat $(ROS_VIEW_LOGS)/gds.log; exit 1; }
	grep "^views_gds" $(ROS_VIEW_LOGS)/gds.log

	# Netlist, abstract and nominal parasitics
	$(call ros_view_session,$(ROS_SCRIPTS)/views.tcl,layout)
	grep "^supply pin" $(ROS_VIEW_LOGS)/layout.log
	$(PYTHON) $(ROS_ROOT)/scripts/scan_chains.py $(ROS_VIEWS)/ros.v --lengths $(ROS_VIEW_LOGS)/scan_lengths.txt \
	  > $(ROS_VIEW_LOGS)/scan.log 2>&1 || { cat $(ROS_VIEW_LOGS)/scan.log; exit 1; }
	cat $(ROS_VIEW_LOGS)/scan.log

	# Parasitics by corner, differing only in the capacitance unit
	for pair in $(foreach corner,$(ROS_VIEW_CORNERS),$(corner):$(ROS_VIEW_C_UNIT_$(corner))); do \
	  corner=$${pair%%:*}; unit=$${pair#*:}; \
	  sed "1,20s/^\*C_UNIT .*/*C_UNIT $$unit PF/" $(ROS_VIEWS)/ros_nominal.spef > $(ROS_VIEWS)/ros_$$corner.spef; \
	  grep -m1 -x "\*C_UNIT $$unit PF" $(ROS_VIEWS)/ros_$$corner.spef > /dev/null \
	    || { echo "ros_$$corner.spef: C_UNIT is not $$unit PF"; exit 1; }; \
	done
	rm $(ROS_VIEWS)/ros_nominal.spef

	# Constraints by mode and corner
	for corner in $(ROS_VIEW_CORNERS); do for mode in $(ROS_VIEW_MODES); do \
	  $(call ros_view_session,$(ROS_SCRIPTS)/views_sdc.tcl,sdc_$${mode}_$$corner,ROS_VIEW_CORNER=$$corner ROS_VIEW_MODE=$$mode); \
	  if grep -n "/opt/signoff\|at_mean_arrival\|mean_clock_arrival\|clock_arrival\|^source\|^include" \
	       $(ROS_VIEWS)/ros_$${mode}_$$corner.sdc; then \
	    echo "ros_$${mode}_$$corner.sdc: names the sign-off installation"; exit 1; fi; \
	done; done

	# Timing models
	for corner in $(ROS_VIEW_CORNERS); do \
	  $(call ros_view_session,$(ROS_SCRIPTS)/views_model.tcl,model_$$corner,ROS_VIEW_CORNER=$$corner); \
	  grep -q "^ *cell *( *\"*ros\"* *)" $(ROS_VIEWS)/ros_$$corner.lib || { echo "ros_$$corner.lib: no cell ros"; exit 1; }; \
	done
	ls -l $(ROS_VIEWS)

# =============================================================================
# Read-back of the views
# =============================================================================

# The views are loaded as the chip would load them (LEF, Liberty, netlist,
# SPEF and the written SDC), timed flat at each mode and corner, and held to
# the sign-off figures of the same database.
ROS_VIEW_SIGNOFF       ?= $(ROS_ROOT)/build/signoff/ros/report.json
ROS_VIEW_TOLERANCE_PS  ?= 10
ROS_VIEW_CHECK_MODES   ?= $(ROS_VIEW_MODES)
ROS_VIEW_CHECK_CORNERS ?= $(ROS_VIEW_CORNERS)

views-check:
	rm -rf $(ROS_VIEWS)/check
	mkdir -p $(ROS_VIEWS)/check
	for corner in $(ROS_VIEW_CHECK_CORNERS); do for mode in $(ROS_VIEW_CHECK_MODES) model; do \
	  $(ROS_VIEW_ENV) ROS_VIEW_CORNER=$$corner ROS_VIEW_MODE=$$mode \
	    ROS_VIEW_PATHS=$(abspath $(ROS_VIEWS))/check/$${mode}_$$corner.json \
	    openroad -no_init -no_splash -threads 1 -exit $(ROS_SCRIPTS)/views_check.tcl \
	    > $(ROS_VIEWS)/check/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(ROS_VIEWS)/check/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) $(ROS_ROOT)/scripts/views_compare.py --views $(ROS_VIEWS) --signoff $(ROS_VIEW_SIGNOFF) \
	  --tolerance-ps $(ROS_VIEW_TOLERANCE_PS) --modes $(ROS_VIEW_CHECK_MODES) --corners $(ROS_VIEW_CHECK_CORNERS) \
	  > $(ROS_VIEWS)/check/compare.txt; status=$$?; cat $(ROS_VIEWS)/check/compare.txt; exit $$status

# A copy of the views with 50 ps more setup uncertainty on clk_core at the
# slow corner must fail the read-back, and so must a missing sign-off report.
ROS_VIEW_SELFTEST = $(ROS_VIEWS)/selftest

views-check-selftest:
	rm -rf $(ROS_VIEW_SELFTEST)
	mkdir -p $(ROS_VIEW_SELFTEST)
	for file in source.txt ros.v ros_slow_1p08V_125C.spef ros_slow_1p08V_125C.lib; do \
	  ln -s $(abspath $(ROS_VIEWS))/$$file $(ROS_VIEW_SELFTEST)/$$file; done
	awk '$$1 == "set_clock_uncertainty" && $$2 == "-setup" && $$4 == "clk_core" { $$3 = sprintf("%.6f", $$3 + 0.05) } { print }' \
	  $(ROS_VIEWS)/ros_func_slow_1p08V_125C.sdc > $(ROS_VIEW_SELFTEST)/ros_func_slow_1p08V_125C.sdc
	@if cmp -s $(ROS_VIEWS)/ros_func_slow_1p08V_125C.sdc $(ROS_VIEW_SELFTEST)/ros_func_slow_1p08V_125C.sdc; then \
	  echo "selftest: the edit left the SDC unchanged"; exit 1; fi
	@if $(MAKE) --no-print-directory views-check ROS_VIEWS=$(ROS_VIEW_SELFTEST) ROS_VIEW_CHECK_MODES=func \
	  ROS_VIEW_CHECK_CORNERS=slow_1p08V_125C > $(ROS_VIEW_SELFTEST)/check.log 2>&1; then \
	  cat $(ROS_VIEW_SELFTEST)/check.log; echo "selftest: the read-back passed a doctored SDC"; exit 1; fi
	grep "views_compare: FAIL" $(ROS_VIEW_SELFTEST)/check.log
	@grep -q "^views_compare: FAIL func slow_1p08V_125C setup" $(ROS_VIEW_SELFTEST)/check.log \
	  || { echo "selftest: unexpected message"; exit 1; }
	@if $(PYTHON) $(ROS_ROOT)/scripts/views_compare.py --views $(ROS_VIEW_SELFTEST) --signoff $(ROS_VIEW_SELFTEST)/none.json \
	  --tolerance-ps $(ROS_VIEW_TOLERANCE_PS) --modes func --corners slow_1p08V_125C > $(ROS_VIEW_SELFTEST)/missing.log 2>&1; then \
	  cat $(ROS_VIEW_SELFTEST)/missing.log; echo "selftest: the read-back passed without a sign-off report"; exit 1; fi
	grep "views_compare: FAIL" $(ROS_VIEW_SELFTEST)/missing.log
	@echo "selftest: the read-back failed on the doctored SDC and the missing report, as expected"
