# -----------------------------------------------------------------------------
# checks.mk  Project checks that sign-off does not make
# -----------------------------------------------------------------------------

ROS_ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ROS_CHECKS      ?= $(ROS_ROOT)/build/checks
ROS_CHECK_BASE  ?= $(ROS_ROOT)/build/flow/results/ihp-sg13g2/ros/base
ROS_SCAN_DESIGN ?= $(ROS_CHECK_BASE)/3_place.odb
ROS_SCAN_CHAINS ?= $(ROS_CHECK_BASE)/scan_chains.txt
ROS_LAYER_ODB   ?= $(ROS_CHECK_BASE)/6_final.odb
ROS_LAYER_GDS   ?= $(ROS_CHECK_BASE)/6_final.gds
FLOW_HOME       ?= /opt/orfs/flow
PDK_ROOT        ?= /opt/pdk
PYTHON_EXE      ?= python3

ROS_CHECK_ENV = ROS_ROOT=$(ROS_ROOT) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp
ROS_RTL_CHECK = $(ROS_CHECK_ENV) sh $(ROS_ROOT)/scripts/rtl_check.sh

.PHONY: measure-rtl check-fourstate check-fourstate-selftest check-fourstate-gate-selftest check-latency \
        check-latency-selftest check-scan check-scan-selftest check-layers check-layers-selftest \
        check-eco-left-selftest check-gate-stuck check-gate-stuck-selftest check-scan-capture-selftest \
        check-antennas-gds check-antennas-gds-selftest

# =============================================================================
# RTL simulations
# =============================================================================

# The four-state testbench runs inside a wrapper that lists the clock gates
# of the RTL it is given.
# $(call ros_fourstate_wrap,RTL_ROOT,WRAPPER)
ros_fourstate_wrap = $(ROS_CHECK_ENV) python3 $(ROS_ROOT)/scripts/clock_gates.py $(1) --design $(ROS_ROOT)/design.json \
                     --fourstate $(ROS_ROOT)/tests/fourstate_tb.sv $(2)

# Two clk_ddc phases, so that the reset release meets each clock differently
check-fourstate:
	@mkdir -p $(ROS_CHECKS)/fourstate
	$(call ros_fourstate_wrap,$(ROS_ROOT),$(ROS_CHECKS)/fourstate/fourstate_tb.sv)
	$(ROS_RTL_CHECK) FOURSTATE $(ROS_CHECKS)/fourstate/fourstate_tb.sv $(ROS_ROOT) $(ROS_CHECKS)/fourstate/early +ddc_phase=3.1
	$(ROS_RTL_CHECK) FOURSTATE $(ROS_CHECKS)/fourstate/fourstate_tb.sv $(ROS_ROOT) $(ROS_CHECKS)/fourstate/late +ddc_phase=11.7

check-latency:
	$(ROS_RTL_CHECK) LATENCY $(ROS_ROOT)/tests/latency_tb.sv $(ROS_ROOT) $(ROS_CHECKS)/latency

# A selftest patches one RTL file of a copy with tests/cases/NAME_selftest.sed
# and expects the check to fail with the given message. The testbench is
# tests/NAME_tb.sv, or with a fifth argument the four-state wrapper of the copy.
# $(call ros_rtl_selftest,NAME,KEY,RTL_FILE,MESSAGE[,fourstate])
define ros_rtl_selftest
	@rm -rf $(ROS_CHECKS)/$(1)_selftest
	@mkdir -p $(ROS_CHECKS)/$(1)_selftest/rtl
	@cp $(ROS_ROOT)/rtl/*.sv $(ROS_CHECKS)/$(1)_selftest/rtl/
	sed -f $(ROS_ROOT)/tests/cases/$(1)_selftest.sed $(ROS_ROOT)/rtl/$(3) > $(ROS_CHECKS)/$(1)_selftest/rtl/$(3)
	@if cmp -s $(ROS_ROOT)/rtl/$(3) $(ROS_CHECKS)/$(1)_selftest/rtl/$(3); then \
	  echo "selftest: the patch left $(3) unchanged"; exit 1; fi
	$(if $(5),$(call ros_fourstate_wrap,$(ROS_CHECKS)/$(1)_selftest,$(ROS_CHECKS)/$(1)_selftest/fourstate_tb.sv))
	@if $(ROS_RTL_CHECK) $(2) $(if $(5),$(ROS_CHECKS)/$(1)_selftest/fourstate_tb.sv,$(ROS_ROOT)/tests/$(1)_tb.sv) \
	  $(ROS_CHECKS)/$(1)_selftest $(ROS_CHECKS)/$(1)_selftest/run > $(ROS_CHECKS)/$(1)_selftest/check.log 2>&1; then \
	  cat $(ROS_CHECKS)/$(1)_selftest/check.log; echo "selftest: the check passed a bad design"; exit 1; fi
	@cat $(ROS_CHECKS)/$(1)_selftest/check.log
	@grep -q "$(4)" $(ROS_CHECKS)/$(1)_selftest/check.log || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on the bad design, as expected"
endef

check-fourstate-selftest: check-fourstate-gate-selftest
	$(call ros_rtl_selftest,fourstate,FOURSTATE,ros_egress.sv,^fourstate_tb: res_valid is X,fourstate)

check-fourstate-gate-selftest:
	$(call ros_rtl_selftest,fourstate_gate,FOURSTATE,ros_estimator.sv,^fourstate_tb: enable of u_estimator.u_gate is x,fourstate)

check-latency-selftest:
	$(call ros_rtl_selftest,latency,LATENCY,ros_sequencer.sv,^LATENCY FAIL read-to-write-back latency 7 cycles)

# =============================================================================
# Clock gate enables stuck at 0 and 1
# =============================================================================

# Exit status of the sweep: 0 when every stuck enable fails a run of the held
# or the extra bench or is listed in tests/gate_stuck_listed.tsv, 1 for an
# unlisted survivor or a listed entry that is caught, 2 when a build, run or
# list can't be judged.
ROS_GATE_JOBS       ?= 4
ROS_GATE_STUCK       = $(ROS_CHECK_ENV) python3 $(ROS_ROOT)/scripts/gate_stuck.py --root $(ROS_ROOT) --jobs $(ROS_GATE_JOBS)
ROS_GATE_STUCK_BUILD = $(ROS_CHECKS)/gate_stuck/build

check-gate-stuck: check-gate-stuck-selftest
	$(ROS_GATE_STUCK) --build $(ROS_GATE_STUCK_BUILD) --out $(ROS_CHECKS)/gate_stuck

# Every enable passed through the stuck path unchanged must survive, and a
# workload whose expected beats were altered must fail, forced or not.
ROS_GATE_SELFTEST = $(ROS_CHECKS)/gate_stuck_selftest

check-gate-stuck-selftest:
	@rm -rf $(ROS_GATE_SELFTEST)
	@mkdir -p $(ROS_GATE_SELFTEST)/altered/tests
	@cp -r $(ROS_ROOT)/tests/cases $(ROS_GATE_SELFTEST)/altered/tests/
	sed -f $(ROS_ROOT)/tests/cases/gate_stuck_selftest.sed $(ROS_ROOT)/tests/cases/workload.results.hex \
	  > $(ROS_GATE_SELFTEST)/altered/tests/cases/workload.results.hex
	@if cmp -s $(ROS_ROOT)/tests/cases/workload.results.hex $(ROS_GATE_SELFTEST)/altered/tests/cases/workload.results.hex; then \
	  echo "selftest: the patch left workload.results.hex unchanged"; exit 1; fi
	@status=0; $(ROS_GATE_STUCK) --build $(ROS_GATE_STUCK_BUILD) --out $(ROS_GATE_SELFTEST)/own --values own \
	  > $(ROS_GATE_SELFTEST)/own.log 2>&1 || status=$$?; \
	cat $(ROS_GATE_SELFTEST)/own.log; \
	if [ $$status -ne 1 ]; then echo "selftest: exit status $$status, expected 1 for survivors"; exit 1; fi; \
	rows=$$(awk -F'\t' 'NR > 1 && $$2 == "own"' $(ROS_GATE_SELFTEST)/own/gate_stuck.tsv | wc -l); \
	kept=$$(awk -F'\t' 'NR > 1 && $$2 == "own" && $$3 == "survivor" && $$6 == 0' $(ROS_GATE_SELFTEST)/own/gate_stuck.tsv | wc -l); \
	if [ $$rows -eq 0 ] || [ $$rows -ne $$kept ]; then \
	  echo "selftest: $$kept of $$rows unchanged enables survived unaltered"; exit 1; fi
	@status=0; $(ROS_GATE_STUCK) --build $(ROS_GATE_STUCK_BUILD) --out $(ROS_GATE_SELFTEST)/altered --values own \
	  --run-dir $(ROS_GATE_SELFTEST)/altered > $(ROS_GATE_SELFTEST)/altered.log 2>&1 || status=$$?; \
	cat $(ROS_GATE_SELFTEST)/altered.log; \
	if [ $$status -ne 2 ]; then echo "selftest: exit status $$status, expected 2 for a failing bench"; exit 1; fi; \
	grep -q "^GATE STUCK FAIL the bench fails with no enable stuck, first at test=workload$$" $(ROS_GATE_SELFTEST)/altered.log \
	  || { echo "selftest: unexpected message"; exit 1; }; \
	rows=$$(awk -F'\t' 'NR > 1 && $$2 == "own"' $(ROS_GATE_SELFTEST)/altered/gate_stuck.tsv | wc -l); \
	caught=$$(awk -F'\t' 'NR > 1 && $$2 == "own" && $$3 == "caught" && $$4 == "test=workload"' \
	  $(ROS_GATE_SELFTEST)/altered/gate_stuck.tsv | wc -l); \
	if [ $$rows -eq 0 ] || [ $$rows -ne $$caught ]; then \
	  echo "selftest: $$caught of $$rows enables caught by the altered workload"; exit 1; fi
	@echo "selftest: unchanged enables survived and the altered workload failed, as expected"
	$(call ros_gate_listed_selftest,gate_stuck_listed.tsv,0,^GATE STUCK PASS 1 of 2 stuck enables fail a run$(comma) 1 listed survivors$$)
	$(call ros_gate_listed_selftest,cases/gate_stuck_listed_stale.tsv,1,^GATE STUCK STALE 1 listed entries now fail a run: u_decoder.u_gate_control=1$$)
	$(call ros_gate_listed_selftest,cases/gate_stuck_listed_empty.tsv,1,^GATE STUCK SURVIVORS 1 of 2 not listed: u_egress.u_gate_write_data=1$$)
	$(call ros_gate_listed_selftest,cases/gate_stuck_listed_nogate.tsv,2,^GATE STUCK FAIL .*listed entry u_egress.u_gate_spare names no gate$$)
	@echo "selftest: the listed survivor passed, and the stale, unlisted and unknown entries failed, as expected"

# Two gates stuck at 1, one caught by the first run and one that survives
# every run, judged against a list under tests/.
# $(call ros_gate_listed_selftest,LIST,EXIT_STATUS,MESSAGE)
comma := ,
define ros_gate_listed_selftest
	@status=0; $(ROS_GATE_STUCK) --build $(ROS_GATE_STUCK_BUILD) --out $(ROS_GATE_SELFTEST)/$(notdir $(basename $(1))) \
	  --gates u_decoder.u_gate_control,u_egress.u_gate_write_data --values 1 --listed tests/$(1) \
	  > $(ROS_GATE_SELFTEST)/$(notdir $(basename $(1))).log 2>&1 || status=$$?; \
	cat $(ROS_GATE_SELFTEST)/$(notdir $(basename $(1))).log; \
	if [ $$status -ne $(2) ]; then echo "selftest: exit status $$status with $(1), expected $(2)"; exit 1; fi; \
	grep -q "$(3)" $(ROS_GATE_SELFTEST)/$(notdir $(basename $(1))).log || { echo "selftest: unexpected message"; exit 1; }
endef

# =============================================================================
# Scan shift
# =============================================================================

ROS_SCAN_CHECK = $(ROS_CHECK_ENV) sh $(ROS_ROOT)/scripts/scan_check.sh

check-scan:
	$(ROS_SCAN_CHECK) $(ROS_SCAN_DESIGN) $(ROS_CHECKS)/scan $(wildcard $(ROS_SCAN_CHAINS))

# A selftest patches a copy of the netlist, written from the same database and
# keeping its chain file, with tests/cases/NAME_selftest.sed and expects the
# check to fail with the given message.
# $(call ros_scan_selftest,NAME,MESSAGE,BAD_INPUT)
define ros_scan_selftest
	@rm -rf $(ROS_CHECKS)/$(1)_selftest
	@mkdir -p $(ROS_CHECKS)/$(1)_selftest
	case $(ROS_SCAN_DESIGN) in \
	  *.v) cp $(ROS_SCAN_DESIGN) $(ROS_CHECKS)/$(1)_selftest/good.v ;; \
	  *) cp $(ROS_SCAN_DESIGN) $(ROS_CHECKS)/$(1)_selftest/design.odb && \
	     echo "read_db $(ROS_CHECKS)/$(1)_selftest/design.odb; write_verilog $(ROS_CHECKS)/$(1)_selftest/good.v" \
	     | openroad -no_init -no_splash -exit > $(ROS_CHECKS)/$(1)_selftest/write_netlist.log 2>&1 ;; \
	esac
	sed -f $(ROS_ROOT)/tests/cases/$(1)_selftest.sed $(ROS_CHECKS)/$(1)_selftest/good.v > $(ROS_CHECKS)/$(1)_selftest/cut.v
	@if cmp -s $(ROS_CHECKS)/$(1)_selftest/good.v $(ROS_CHECKS)/$(1)_selftest/cut.v; then \
	  echo "selftest: the patch left the netlist unchanged"; exit 1; fi
	@chains=""; \
	if [ -f $(ROS_SCAN_CHAINS) ]; then \
	  cp $(ROS_SCAN_CHAINS) $(ROS_CHECKS)/$(1)_selftest/scan_chains.txt; chains=$(ROS_CHECKS)/$(1)_selftest/scan_chains.txt; fi; \
	if $(ROS_SCAN_CHECK) $(ROS_CHECKS)/$(1)_selftest/cut.v $(ROS_CHECKS)/$(1)_selftest/run $$chains \
	  > $(ROS_CHECKS)/$(1)_selftest/check.log 2>&1; then \
	  cat $(ROS_CHECKS)/$(1)_selftest/check.log; echo "selftest: the check passed $(3)"; exit 1; fi
	@cat $(ROS_CHECKS)/$(1)_selftest/check.log
	@grep -q "$(2)" $(ROS_CHECKS)/$(1)_selftest/check.log || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on $(3), as expected"
endef

check-scan-selftest: check-scan-capture-selftest
	$(call ros_scan_selftest,scan,^SCAN FAIL chain 3: ,a cut chain)

# Every gate's test enable is tied high, so a closed gate lets its registers
# capture.
check-scan-capture-selftest:
	$(call ros_scan_selftest,scan_capture,^SCAN FAIL capture: .* with its enable low let,gates held open)

# =============================================================================
# Layers
# =============================================================================

ROS_LAYER_MAP   = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
ROS_TECH_LEF    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ROS_ODB_PYTHON  = openroad -python -no_splash -exit
ROS_LAYER_CASES = $(ROS_ROOT)/tests/cases/layers_case.py

check-layers:
	$(ROS_ODB_PYTHON) $(ROS_ROOT)/scripts/check_layers.py $(ROS_LAYER_ODB) Metal5
	$(PYTHON_EXE) $(ROS_ROOT)/scripts/check_layers.py $(ROS_LAYER_GDS) $(ROS_LAYER_MAP)

# Small inputs are built at run time. A signal wire up to Metal3 with a supply
# strap on TopMetal1 must pass, and one added shape above Metal5 must fail.
check-layers-selftest:
	@rm -rf $(ROS_CHECKS)/layers_selftest
	@mkdir -p $(ROS_CHECKS)/layers_selftest
	$(ROS_ODB_PYTHON) $(ROS_LAYER_CASES) $(ROS_TECH_LEF) $(ROS_CHECKS)/layers_selftest/good.odb \
	  > $(ROS_CHECKS)/layers_selftest/build.log 2>&1
	$(ROS_ODB_PYTHON) $(ROS_LAYER_CASES) $(ROS_TECH_LEF) $(ROS_CHECKS)/layers_selftest/bad.odb TopMetal1 \
	  >> $(ROS_CHECKS)/layers_selftest/build.log 2>&1
	$(PYTHON_EXE) $(ROS_LAYER_CASES) $(ROS_LAYER_MAP) $(ROS_CHECKS)/layers_selftest/good.gds
	$(PYTHON_EXE) $(ROS_LAYER_CASES) $(ROS_LAYER_MAP) $(ROS_CHECKS)/layers_selftest/bad.gds TopMetal2
	$(ROS_ODB_PYTHON) $(ROS_ROOT)/scripts/check_layers.py $(ROS_CHECKS)/layers_selftest/good.odb Metal5
	$(PYTHON_EXE) $(ROS_ROOT)/scripts/check_layers.py $(ROS_CHECKS)/layers_selftest/good.gds $(ROS_LAYER_MAP)
	@if $(ROS_ODB_PYTHON) $(ROS_ROOT)/scripts/check_layers.py $(ROS_CHECKS)/layers_selftest/bad.odb Metal5 \
	  > $(ROS_CHECKS)/layers_selftest/bad_odb.log 2>&1; then \
	  cat $(ROS_CHECKS)/layers_selftest/bad_odb.log; echo "selftest: the check passed a signal on TopMetal1"; exit 1; fi
	@if $(PYTHON_EXE) $(ROS_ROOT)/scripts/check_layers.py $(ROS_CHECKS)/layers_selftest/bad.gds $(ROS_LAYER_MAP) \
	  > $(ROS_CHECKS)/layers_selftest/bad_gds.log 2>&1; then \
	  cat $(ROS_CHECKS)/layers_selftest/bad_gds.log; echo "selftest: the check passed a TopMetal2 shape"; exit 1; fi
	@cat $(ROS_CHECKS)/layers_selftest/bad_odb.log $(ROS_CHECKS)/layers_selftest/bad_gds.log
	@grep -q "^LAYERS FAIL 1 signal or clock nets wired above Metal5" $(ROS_CHECKS)/layers_selftest/bad_odb.log \
	  || { echo "selftest: unexpected message"; exit 1; }
	@grep -q "^LAYERS FAIL 1 shapes on TopMetal2" $(ROS_CHECKS)/layers_selftest/bad_gds.log \
	  || { echo "selftest: unexpected message"; exit 1; }
	@echo "selftest: the check failed on both bad inputs, as expected"

# =============================================================================
# Antennas on the GDS
# =============================================================================

# The router's check reads each SRAM pin from its LEF, and the kit's antenna
# deck counts a diode or driver that only a higher metal joins. The strict
# deck is the kit's deck with that changed: a diode counts for a level only
# where the wires up to that level join it. It is written from the kit's deck
# at run time and read on the merged GDS, SRAMs included. A cumulative metal
# ratio up to ROS_ANTENNA_ALLOW stands and is listed; the check fails above
# it and on any item of another rule. The deck takes about half an hour on
# the block at four threads.
ROS_ANTENNA_DECKS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ROS_ANTENNA_DIR    ?= $(ROS_CHECKS)/antenna_gds
ROS_ANTENNA_GDS    ?= $(ROS_CHECK_BASE)/../signed/6_final.gds
ROS_ANTENNA_ODB    ?= $(ROS_CHECK_BASE)/../signed/6_final.odb
ROS_ANTENNA_TOP    ?= ros
ROS_ANTENNA_ALLOW  ?= 220
ROS_ANTENNA_THREADS ?= 4
ROS_ANTENNA_TIMEOUT ?= 7200
ROS_ANTENNA_CASES   = $(ROS_ROOT)/tests/cases/antenna_case.py
ROS_ANTENNA_JUDGE   = $(ROS_ODB_PYTHON) $(ROS_ROOT)/scripts/antenna_gds.py --allow $(ROS_ANTENNA_ALLOW)

# $(call ros_antenna_deck,OUT_DIR)
define ros_antenna_deck
	@mkdir -p $(1)
	@test -f $(ROS_ANTENNA_DECKS)/antenna.drc || { echo "ANTENNA GDS ERROR no $(ROS_ANTENNA_DECKS)/antenna.drc"; exit 2; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ROS_ANTENNA_DECKS)'|" $(ROS_ANTENNA_DECKS)/antenna.drc > $(1)/strict.drc
	@test $$(diff $(ROS_ANTENNA_DECKS)/antenna.drc $(1)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "ANTENNA GDS ERROR the kit's deck has changed: the strict copy does not differ in 4 lines"; exit 2; }
endef

# $(call ros_antenna_run,OUT_DIR,GDS,TOP,NAME)
define ros_antenna_run
	@test -f $(2) || { echo "ANTENNA GDS ERROR no $(2)"; exit 2; }
	@rm -f $(1)/$(4).lyrdb $(1)/$(4).log
	@status=0; timeout $(ROS_ANTENNA_TIMEOUT) klayout -b -r $(1)/strict.drc -rd input=$(2) -rd topcell=$(3) \
	  -rd report=$(1)/$(4).lyrdb -rd threads=$(ROS_ANTENNA_THREADS) > $(1)/$(4).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -n 20 $(1)/$(4).log; echo "ANTENNA GDS ERROR klayout ended with status $$status"; exit 2; fi
endef

check-antennas-gds:
	$(call ros_antenna_deck,$(ROS_ANTENNA_DIR))
	$(call ros_antenna_run,$(ROS_ANTENNA_DIR),$(ROS_ANTENNA_GDS),$(ROS_ANTENNA_TOP),block)
	$(ROS_ANTENNA_JUDGE) --report $(ROS_ANTENNA_DIR)/block.lyrdb --log $(ROS_ANTENNA_DIR)/block.log \
	  --odb $(ROS_ANTENNA_ODB) --out $(ROS_ANTENNA_DIR)/gates.tsv

# One gate on a long Metal2 strip: with a diode joined on Metal1 it passes,
# at a ratio of about 215 it stands, at about 312 it fails, and a cut log
# cannot be judged.
ROS_ANTENNA_SELFTEST = $(ROS_CHECKS)/antenna_gds_selftest

check-antennas-gds-selftest:
	@rm -rf $(ROS_ANTENNA_SELFTEST)
	$(call ros_antenna_deck,$(ROS_ANTENNA_SELFTEST))
	for kind in good allowed bad; do \
	  $(PYTHON_EXE) $(ROS_ANTENNA_CASES) $$kind $(ROS_ANTENNA_SELFTEST)/$$kind.gds || exit 1; done
	$(call ros_antenna_run,$(ROS_ANTENNA_SELFTEST),$(ROS_ANTENNA_SELFTEST)/good.gds,antenna_case,good)
	$(call ros_antenna_run,$(ROS_ANTENNA_SELFTEST),$(ROS_ANTENNA_SELFTEST)/allowed.gds,antenna_case,allowed)
	$(call ros_antenna_run,$(ROS_ANTENNA_SELFTEST),$(ROS_ANTENNA_SELFTEST)/bad.gds,antenna_case,bad)
	$(ROS_ANTENNA_JUDGE) --report $(ROS_ANTENNA_SELFTEST)/good.lyrdb --log $(ROS_ANTENNA_SELFTEST)/good.log \
	  > $(ROS_ANTENNA_SELFTEST)/good.judged
	@cat $(ROS_ANTENNA_SELFTEST)/good.judged
	@grep -q "^ANTENNA GDS PASS 0 gates over" $(ROS_ANTENNA_SELFTEST)/good.judged || { echo "selftest: unexpected message"; exit 1; }
	$(ROS_ANTENNA_JUDGE) --report $(ROS_ANTENNA_SELFTEST)/allowed.lyrdb --log $(ROS_ANTENNA_SELFTEST)/allowed.log \
	  > $(ROS_ANTENNA_SELFTEST)/allowed.judged
	@cat $(ROS_ANTENNA_SELFTEST)/allowed.judged
	@grep -q "^STANDS Ant.b_Metal2 *ratio 215.1 against 200 " $(ROS_ANTENNA_SELFTEST)/allowed.judged \
	  || { echo "selftest: unexpected message"; exit 1; }
	@grep -q "^ANTENNA GDS PASS 1 gates over a cumulative metal limit, 0 of them above 220, 1 at most 220" \
	  $(ROS_ANTENNA_SELFTEST)/allowed.judged || { echo "selftest: unexpected message"; exit 1; }
	@status=0; $(ROS_ANTENNA_JUDGE) --report $(ROS_ANTENNA_SELFTEST)/bad.lyrdb --log $(ROS_ANTENNA_SELFTEST)/bad.log \
	  > $(ROS_ANTENNA_SELFTEST)/bad.judged || status=$$?; \
	cat $(ROS_ANTENNA_SELFTEST)/bad.judged; \
	if [ $$status -ne 1 ]; then echo "selftest: exit status $$status, expected 1 for a gate at a ratio of 312"; exit 1; fi
	@grep -q "^FAIL   Ant.b_Metal2 *ratio 312.0 against 200 " $(ROS_ANTENNA_SELFTEST)/bad.judged \
	  || { echo "selftest: unexpected message"; exit 1; }
	@head -n 5 $(ROS_ANTENNA_SELFTEST)/bad.log > $(ROS_ANTENNA_SELFTEST)/cut.log
	@status=0; $(ROS_ANTENNA_JUDGE) --report $(ROS_ANTENNA_SELFTEST)/good.lyrdb --log $(ROS_ANTENNA_SELFTEST)/cut.log \
	  > $(ROS_ANTENNA_SELFTEST)/cut.judged || status=$$?; \
	cat $(ROS_ANTENNA_SELFTEST)/cut.judged; \
	if [ $$status -ne 2 ]; then echo "selftest: exit status $$status, expected 2 for an unfinished run"; exit 1; fi
	@echo "selftest: the diode case passed, the 215 case stood, the 312 case failed and the cut log could not be judged, as expected"

# =============================================================================
# ECO measurement reader
# =============================================================================

check-eco-left-selftest:
	@mkdir -p $(ROS_CHECKS)
	@status=0; python3 $(ROS_ROOT)/scripts/eco_left.py $(ROS_ROOT)/tests/cases/eco_left_miss.json \
	  > $(ROS_CHECKS)/eco_left_selftest.log || status=$$?; \
	cat $(ROS_CHECKS)/eco_left_selftest.log; \
	if [ $$status -ne 1 ]; then echo "selftest: the reader passed a measurement with a hold miss"; exit 1; fi; \
	grep -q "^ECO LEFT .* 1 items in hold" $(ROS_CHECKS)/eco_left_selftest.log || { echo "selftest: unexpected message"; exit 1; }
	@status=0; python3 $(ROS_ROOT)/scripts/eco_left.py $(ROS_CHECKS)/no_such_report.json \
	  > $(ROS_CHECKS)/eco_left_selftest.log || status=$$?; \
	cat $(ROS_CHECKS)/eco_left_selftest.log; \
	if [ $$status -ne 2 ]; then echo "selftest: the reader did not fail on a missing report"; exit 1; fi
	@status=0; python3 $(ROS_ROOT)/scripts/eco_left.py $(ROS_ROOT)/tests/cases/eco_left_margin.json \
	  --margin setup_slack_ns=0.113 hold_slack_ns=0.031 > $(ROS_CHECKS)/eco_left_selftest.log || status=$$?; \
	cat $(ROS_CHECKS)/eco_left_selftest.log; \
	if [ $$status -ne 1 ]; then echo "selftest: the reader passed a hold slack under its margin"; exit 1; fi; \
	grep -q "^ECO LEFT .* 1 items in margin hold_slack_ns" $(ROS_CHECKS)/eco_left_selftest.log || { echo "selftest: unexpected message"; exit 1; }
	@status=0; python3 $(ROS_ROOT)/scripts/eco_left.py $(ROS_ROOT)/tests/cases/eco_left_margin.json \
	  --leads $(ROS_ROOT)/tests/cases/eco_left_leads.tsv > $(ROS_CHECKS)/eco_left_selftest.log || status=$$?; \
	cat $(ROS_CHECKS)/eco_left_selftest.log; \
	if [ $$status -ne 3 ]; then echo "selftest: the reader passed an SRAM clock lead off the plan"; exit 1; fi; \
	grep -q "^ECO LEFT .* 1 items in lead" $(ROS_CHECKS)/eco_left_selftest.log || { echo "selftest: unexpected message"; exit 1; }
	@status=0; python3 $(ROS_ROOT)/scripts/eco_left.py $(ROS_ROOT)/tests/cases/eco_left_margin.json \
	  --leads $(ROS_ROOT)/tests/cases/eco_left_leads_cut.tsv > $(ROS_CHECKS)/eco_left_selftest.log || status=$$?; \
	cat $(ROS_CHECKS)/eco_left_selftest.log; \
	if [ $$status -ne 2 ]; then echo "selftest: the reader did not fail on a cut clock trace"; exit 1; fi
	@echo "selftest: the reader failed on the miss, the lost margin, the lead off the plan, the missing report and the cut trace, as expected"

# =============================================================================
# RTL measurements for the specification
# =============================================================================

# Pulse period with 0 to 3 iterations at five clk_ddc phases, and the first
# edge at which smp_ready can take a beat after each reset pin rises, after a
# clk_ddc reset near the release of a held pulse or replica header, and after
# a second clk_ddc reset soon after a first, at four phases. The replica runs
# are the longest, so they start first.
# Not a check: the figures go to the specification, sections 3.3 and 5.2.
ROS_MEASURE_SEEDS ?= 1 2 3 4 5
ROS_MEASURE_READY_SEEDS ?= 1 2 3 4
ROS_MEASURE_READY_MODES = replica held ready twice
ROS_MEASURE_JOBS ?= 4

measure-rtl:
	@mkdir -p $(ROS_CHECKS)/measure
	for mode in $(ROS_MEASURE_READY_MODES); do for seed in $(ROS_MEASURE_READY_SEEDS); do echo $$mode $$seed; done; done | \
	  xargs -P $(ROS_MEASURE_JOBS) -n 2 sh -c 'ROS_CHECK_TIMEOUT=7200 $(ROS_RTL_CHECK) MEASURE $(ROS_ROOT)/tests/measure_tb.sv $(ROS_ROOT) \
	    $(ROS_CHECKS)/measure/$$0_$$1 +$$0 +seed=$$1 > $(ROS_CHECKS)/measure/$$0_$$1.log 2>&1 || \
	    { cat $(ROS_CHECKS)/measure/$$0_$$1.log; exit 255; }'
	cat $(ROS_CHECKS)/measure/ready_*.log | grep "^measure_tb"
	cat $(ROS_CHECKS)/measure/held_*.log | grep "^measure_tb: held.*\(in [0-9]* of\|at most\)"
	cat $(ROS_CHECKS)/measure/replica_*.log | grep "^measure_tb: replica.*\(in [0-9]* of\|at most\)"
	cat $(ROS_CHECKS)/measure/twice_*.log | grep "^measure_tb: twice.*\(in [0-9]* of\|trials), at most\|low again within\)"
	for iterations in 0 1 2 3; do for seed in $(ROS_MEASURE_SEEDS); do echo $$iterations $$seed; done; done | \
	  xargs -P $(ROS_MEASURE_JOBS) -n 2 sh -c '$(ROS_RTL_CHECK) MEASURE $(ROS_ROOT)/tests/measure_tb.sv $(ROS_ROOT) \
	    $(ROS_CHECKS)/measure/pulse_$$0_$$1 +iterations=$$0 +seed=$$1 > $(ROS_CHECKS)/measure/pulse_$$0_$$1.log 2>&1 || \
	    { cat $(ROS_CHECKS)/measure/pulse_$$0_$$1.log; exit 255; }'
	cat $(ROS_CHECKS)/measure/pulse_*.log | grep "^measure_tb" | sort -n -k3
