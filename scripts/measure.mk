# -----------------------------------------------------------------------------
# measure.mk  Power table and clock report of a routed database
# -----------------------------------------------------------------------------

ROS_ROOT            ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON              ?= python3
FLOW_HOME           ?= /opt/orfs/flow
PDK_ROOT            ?= /opt/pdk
ROS_MEASURE_ODB     ?= build/flow/results/ihp-sg13g2/ros/signed/6_final.odb
ROS_MEASURE_SDC     ?= $(dir $(ROS_MEASURE_ODB))6_final.sdc
ROS_MEASURE_SIGNOFF ?= build/signoff/ros
ROS_MEASURE_OUT     ?= build/measure/$(notdir $(ROS_MEASURE_SIGNOFF))
ROS_MEASURE_THREADS ?= 4

# Sign-off's power_mw. Left empty, it is read from the folder's report.json.
ROS_MEASURE_POWER_MW ?=

ROS_MEASURE_MACROS ?= \
  RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist

ROS_MEASURE_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
ROS_MEASURE_SRAM_LIB = $(foreach macro,$(ROS_MEASURE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(1).lib)
ROS_OPENROAD         = openroad -no_init -no_splash -exit -threads $(ROS_MEASURE_THREADS)

.PHONY: power-table clock-report reset-margin check-measure-selftest $(addprefix clock-trace-,$(ROS_MEASURE_CORNERS))

# =============================================================================
# Corners
# =============================================================================

# Standard cells, SRAM views and parasitics of each corner. The kit
# characterises the fast SRAM views at -55 C, beside -40 C for the cells.
ROS_MEASURE_CORNERS = slow typ fast

ROS_MEASURE_LIBS_slow = $(call ROS_MEASURE_CELL_LIB,slow_1p08V_125C) $(call ROS_MEASURE_SRAM_LIB,slow_1p08V_125C)
ROS_MEASURE_LIBS_typ  = $(call ROS_MEASURE_CELL_LIB,typ_1p20V_25C) $(call ROS_MEASURE_SRAM_LIB,typ_1p20V_25C)
ROS_MEASURE_LIBS_fast = $(call ROS_MEASURE_CELL_LIB,fast_1p32V_m40C) $(call ROS_MEASURE_SRAM_LIB,fast_1p32V_m55C)

ROS_MEASURE_SPEF_slow = $(ROS_MEASURE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ROS_MEASURE_SPEF_typ  = $(ROS_MEASURE_SIGNOFF)/parasitics/typ_1p20V_25C.spef
ROS_MEASURE_SPEF_fast = $(ROS_MEASURE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# =============================================================================
# Power table
# =============================================================================

# The connectivity comes from a netlist written from the same database that
# sign-off's power run read.
power-table:
	mkdir -p $(ROS_ROOT)/$(ROS_MEASURE_OUT)
	rm -f $(ROS_ROOT)/$(ROS_MEASURE_OUT)/final.v
	test -r $(ROS_ROOT)/$(ROS_MEASURE_ODB)
	cd $(ROS_ROOT) && echo "read_db $(ROS_MEASURE_ODB); write_verilog $(ROS_MEASURE_OUT)/final.v" \
	  | $(ROS_OPENROAD) > $(ROS_MEASURE_OUT)/final_netlist.log 2>&1
	cd $(ROS_ROOT) && $(PYTHON) scripts/power_table.py \
	  --instances $(ROS_MEASURE_SIGNOFF)/power/instances.tsv \
	  --netlist $(ROS_MEASURE_OUT)/final.v \
	  --liberty $(call ROS_MEASURE_CELL_LIB,typ_1p20V_25C) \
	  --macro-liberty $(call ROS_MEASURE_SRAM_LIB,typ_1p20V_25C) \
	  $(if $(ROS_MEASURE_POWER_MW),--signoff-mw $(ROS_MEASURE_POWER_MW)) \
	  --text $(ROS_MEASURE_OUT)/power_table.txt --tsv $(ROS_MEASURE_OUT)/power_table.tsv

# =============================================================================
# Clock report
# =============================================================================

# $(call ros_clock_trace,CORNER,ODB,SDC,SPEF,LIBS,CLOCKS,TRACE)
ros_clock_trace = ROS_CLOCK_CORNER=$(1) ROS_CLOCK_ODB=$(2) ROS_CLOCK_SDC=$(3) ROS_CLOCK_SPEF=$(4) \
  ROS_CLOCK_LIBS="$(5)" ROS_CLOCK_NETS="$(6)" ROS_CLOCK_OUT=$(7) $(ROS_OPENROAD) scripts/clock_report.tcl

# Each corner is traced in its own session. Under make -j the sessions run
# side by side, each with ROS_MEASURE_THREADS threads.
$(addprefix clock-trace-,$(ROS_MEASURE_CORNERS)): clock-trace-%:
	mkdir -p $(ROS_ROOT)/$(ROS_MEASURE_OUT)
	rm -f $(ROS_ROOT)/$(ROS_MEASURE_OUT)/clock_$*.tsv
	cd $(ROS_ROOT) && $(call ros_clock_trace,$*,$(ROS_MEASURE_ODB),$(ROS_MEASURE_SDC),$(ROS_MEASURE_SPEF_$*),$(ROS_MEASURE_LIBS_$*),clk_core clk_ddc,$(ROS_MEASURE_OUT)/clock_$*.tsv) \
	  > $(ROS_MEASURE_OUT)/clock_$*.log 2>&1 || { tail -n 20 $(ROS_MEASURE_OUT)/clock_$*.log; exit 1; }

clock-report: $(addprefix clock-trace-,$(ROS_MEASURE_CORNERS))
	cd $(ROS_ROOT) && $(PYTHON) scripts/clock_report.py \
	  $(foreach corner,$(ROS_MEASURE_CORNERS),--corner $(corner) $(ROS_MEASURE_OUT)/clock_$(corner).tsv) \
	  --text $(ROS_MEASURE_OUT)/clock_report.txt --tsv $(ROS_MEASURE_OUT)/clock_report.tsv

# =============================================================================
# Self-test
# =============================================================================

ROS_MEASURE_CASES = tests/cases
ROS_MEASURE_TEST  = build/measure/selftest

# $(call ros_measure_fails,NAME,COMMAND,MESSAGE)
define ros_measure_fails
	@cd $(ROS_ROOT) && if $(2) > $(ROS_MEASURE_TEST)/$(1).log 2>&1; then \
	  cat $(ROS_MEASURE_TEST)/$(1).log; echo "selftest: $(1) passed a bad input"; exit 1; fi
	@cd $(ROS_ROOT) && grep -q "$(3)" $(ROS_MEASURE_TEST)/$(1).log || \
	  { cat $(ROS_MEASURE_TEST)/$(1).log; echo "selftest: $(1) failed with an unexpected message"; exit 1; }
	@echo "selftest: $(1) failed as expected: $(3)"
endef

ROS_MEASURE_TINY_LIB = $(call ROS_MEASURE_CELL_LIB,slow_1p08V_125C)
ROS_MEASURE_POWER    = $(PYTHON) scripts/power_table.py --liberty $(ROS_MEASURE_TINY_LIB) \
  --netlist $(ROS_MEASURE_CASES)/measure_tiny.v --text $(ROS_MEASURE_TEST)/power.txt --tsv $(ROS_MEASURE_TEST)/power.tsv
ROS_COMMA            = ,

# $(call ros_tiny_trace,DATABASE,SPEF,CLOCKS,TRACE)
ros_tiny_trace = $(call ros_clock_trace,slow,$(ROS_MEASURE_TEST)/$(1).odb,$(ROS_MEASURE_CASES)/measure_tiny.sdc,$(ROS_MEASURE_CASES)/$(2),$(ROS_MEASURE_TINY_LIB),$(3),$(ROS_MEASURE_TEST)/$(4).tsv)
ROS_MEASURE_FORMAT   = $(PYTHON) scripts/clock_report.py --text $(ROS_MEASURE_TEST)/clock.txt --tsv $(ROS_MEASURE_TEST)/clock.tsv

# The tiny databases are linked from the netlists in tests/cases, unplaced,
# which is all that the trace needs.
check-measure-selftest:
	rm -rf $(ROS_ROOT)/$(ROS_MEASURE_TEST)
	mkdir -p $(ROS_ROOT)/$(ROS_MEASURE_TEST)
	cd $(ROS_ROOT) && for name in tiny tiny_logic tiny_delay; do \
	  printf '%s\n' "read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
	    "read_lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
	    "read_liberty $(ROS_MEASURE_TINY_LIB)" "read_verilog $(ROS_MEASURE_CASES)/measure_$$name.v" \
	    "link_design ros" "write_db $(ROS_MEASURE_TEST)/$$name.odb" \
	    | $(ROS_OPENROAD) > $(ROS_MEASURE_TEST)/$$name.log 2>&1; \
	  test -s $(ROS_MEASURE_TEST)/$$name.odb || { cat $(ROS_MEASURE_TEST)/$$name.log; exit 1; }; done

# Good cases pass
	cd $(ROS_ROOT) && $(ROS_MEASURE_POWER) --instances $(ROS_MEASURE_CASES)/measure_power_good.tsv --signoff-mw 0.1078
	cd $(ROS_ROOT) && $(call ros_tiny_trace,tiny,measure_tiny.spef,clk_core clk_ddc,good)
	cd $(ROS_ROOT) && $(ROS_MEASURE_FORMAT) --corner slow $(ROS_MEASURE_TEST)/good.tsv

# Power table
	$(call ros_measure_fails,power_truncated,$(ROS_MEASURE_POWER) --instances $(ROS_MEASURE_CASES)/measure_power_truncated.tsv --signoff-mw 0.1078,4 fields$(ROS_COMMA) expected 6)
	$(call ros_measure_fails,power_missing,$(ROS_MEASURE_POWER) --instances $(ROS_MEASURE_CASES)/measure_power_missing.tsv --signoff-mw 0.1078,1 instances have no power row)
	$(call ros_measure_fails,power_total,$(ROS_MEASURE_POWER) --instances $(ROS_MEASURE_CASES)/measure_power_good.tsv --signoff-mw 0.2,do not add up to sign-off)

# Clock report
	$(call ros_measure_fails,clock_file,$(call ros_tiny_trace,tiny,measure_absent.spef,clk_core clk_ddc,file),missing file)
	$(call ros_measure_fails,clock_net,$(call ros_tiny_trace,tiny,measure_tiny.spef,clk_core clk_sys,net),no clock port net clk_sys)
	$(call ros_measure_fails,clock_sink,$(call ros_tiny_trace,tiny_logic,measure_tiny.spef,clk_core clk_ddc,sink),no buffer$(ROS_COMMA) gate$(ROS_COMMA) register or macro)
	cd $(ROS_ROOT) && $(call ros_tiny_trace,tiny_delay,measure_tiny.spef,clk_core clk_ddc,delay)
	$(call ros_measure_fails,clock_delay,$(ROS_MEASURE_FORMAT) --corner slow $(ROS_MEASURE_TEST)/delay.tsv,delay cells in clock paths (1): clkbuf_leaf_0_gated)
	cd $(ROS_ROOT) && sed -f $(ROS_MEASURE_CASES)/measure_clock_unparsed.sed $(ROS_MEASURE_TEST)/good.tsv > $(ROS_MEASURE_TEST)/unparsed.tsv
	cd $(ROS_ROOT) && ! cmp -s $(ROS_MEASURE_TEST)/good.tsv $(ROS_MEASURE_TEST)/unparsed.tsv
	$(call ros_measure_fails,clock_line,$(ROS_MEASURE_FORMAT) --corner slow $(ROS_MEASURE_TEST)/unparsed.tsv,unparsed line)
	@echo "selftest: every measure case failed as expected"

# =============================================================================
# rst_ddc_n fall margin
# =============================================================================

# How long after a clk_ddc edge at the pins a fall of rst_ddc_n must come
# for that edge to count as before it (specification, section 5.2)
reset-margin:
	mkdir -p $(ROS_ROOT)/$(ROS_MEASURE_OUT)
	cd $(ROS_ROOT) && for corner in $(ROS_MEASURE_CORNERS); do \
	  case $$corner in slow) spef="$(ROS_MEASURE_SPEF_slow)"; libs="$(ROS_MEASURE_LIBS_slow)";; \
	    typ) spef="$(ROS_MEASURE_SPEF_typ)"; libs="$(ROS_MEASURE_LIBS_typ)";; \
	    fast) spef="$(ROS_MEASURE_SPEF_fast)"; libs="$(ROS_MEASURE_LIBS_fast)";; esac; \
	  ROS_MARGIN_CORNER=$$corner ROS_MARGIN_ODB=$(ROS_MEASURE_ODB) \
	    ROS_MARGIN_SPEF=$$spef ROS_MARGIN_LIBS="$$libs" $(ROS_OPENROAD) scripts/reset_margin.tcl \
	    > $(ROS_MEASURE_OUT)/reset_margin_$$corner.log 2>&1 || { tail -n 20 $(ROS_MEASURE_OUT)/reset_margin_$$corner.log; exit 1; }; \
	  grep "^reset_margin:" $(ROS_MEASURE_OUT)/reset_margin_$$corner.log || exit 1; \
	done
