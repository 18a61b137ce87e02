# -----------------------------------------------------------------------------
# gain.mk  ECO 1 (profile gain): patched sources, ECO stage and sign-off
# -----------------------------------------------------------------------------

ROS_GAIN     = $(ROS_ROOT)/build/gain
ROS_GAIN_SRC = $(ROS_GAIN)/src
ROS_GAIN_PATCHES = $(ROS_ROOT)/eco/gain_rtl.patch $(ROS_ROOT)/eco/gain_bench.patch

.PHONY: gain-src gain-release gain-synth gain-plan gain-eco signoff-gain gain-checks views-gain function-gain gain-picture gain-noise

# =============================================================================
# Patched copy of the sources
# =============================================================================

# The released files stay as they are. The copy gets the patches, then its
# own vectors from the patched model. Every release 1.0 case except the
# configuration beats (whose unlisted-bit mask leaves out 6:4) must come out
# byte for byte as committed, which holds the model at P = 0 to release 1.0.
ROS_GAIN_KEEP = workload mixed errors fullscale replica guard restart resume

$(ROS_GAIN_SRC)/design.json: $(ROS_GAIN_PATCHES) $(ROS_ROOT)/design.json $(wildcard $(ROS_ROOT)/rtl/* $(ROS_ROOT)/tb/* $(ROS_ROOT)/model/*.py $(ROS_ROOT)/tests/cases/*)
	rm -rf $(ROS_GAIN_SRC)
	mkdir -p $(ROS_GAIN_SRC)
	cd $(ROS_ROOT) && cp -r design.json rtl tb model tests $(ROS_GAIN_SRC)/
	for patch in $(ROS_GAIN_PATCHES); do patch -p1 -s -d $(ROS_GAIN_SRC) < $$patch || exit 1; done
	rm -f $(ROS_GAIN_SRC)/tests/cases/*.hex
	cd $(ROS_GAIN_SRC) && python3 model/gen_vectors.py --out tests/cases
	for name in $(ROS_GAIN_KEEP); do \
	  for kind in beats results; do \
	    cmp $(ROS_ROOT)/tests/cases/$$name.$$kind.hex $(ROS_GAIN_SRC)/tests/cases/$$name.$$kind.hex || exit 1; \
	  done; \
	done
	cmp $(ROS_ROOT)/tests/cases/config.results.hex $(ROS_GAIN_SRC)/tests/cases/config.results.hex
	@echo "gain-src: release 1.0 vectors reproduced at P = 0"

gain-src: $(ROS_GAIN_SRC)/design.json

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

# The release settings, with the patched copy's RTL in place of the release
# files, as a flow variant of its own
ROS_GAIN_VARIANT = $(ROS_VARIANTS)/gain_synth
ROS_GAIN_RTL     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(ROS_ROOT)/design.json 2>/dev/null)
ROS_GAIN_ORFS    = cd $(ROS_ROOT) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(ROS_CONFIG) NUM_CORES=$(NUM_CORES) ROS_ROOT=$(ROS_ROOT) ROS_WORK=$(ROS_WORK)

$(eval $(call ROS_STAMP_RULE,gain_synth,$(ROS_CELLS)/dont_use.txt $(addprefix $(ROS_GAIN_SRC)/,$(ROS_GAIN_RTL)) $(ROS_SDC_DEPS) $(ROS_CONFIG)))
$(ROS_STAMPS)/gain_synth.md5: | $(ROS_GAIN_SRC)/design.json $(ROS_CELLS)/dont_use.txt

$(ROS_GAIN_VARIANT)/1_2_yosys.v: $(ROS_STAMPS)/gain_synth.md5
	rm -rf $(ROS_GAIN_VARIANT)
	$(ROS_GAIN_ORFS) FLOW_VARIANT=gain_synth ROS_RTL_FILES="$(addprefix $(ROS_GAIN_SRC)/,$(ROS_GAIN_RTL))" synth

gain-synth: $(ROS_GAIN_VARIANT)/1_2_yosys.v

# =============================================================================
# Plan: changed cones from the difference of the two netlists
# =============================================================================

ROS_GAIN_WORK  = $(ROS_GAIN)/plan
ROS_GAIN_START = $(ROS_SIGNED)/6_final.odb
ROS_GAIN_LIBS  = $(ROS_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(ROS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ROS_GAIN_JSON  = yosys -q -p "$(foreach lib,$(ROS_GAIN_LIBS),read_liberty -lib $(lib);) read_verilog $(1); hierarchy -top ros; write_json $(2)"

$(eval $(call ROS_STAMP_RULE,gain_plan,$(ROS_ROOT)/eco/cones.py $(ROS_ROOT)/eco/dump_db.tcl $(ROS_RESULTS)/1_2_yosys.v \
  $(ROS_GAIN_VARIANT)/1_2_yosys.v $(ROS_GAIN_START)))

# The signed release database is built only where it is missing. Its own
# rule would measure it again whenever its GDS is newer than the database.
gain-release:
	@test -e $(ROS_SIGNED)/6_final.odb || $(MAKE) --no-print-directory eco

$(ROS_STAMPS)/gain_plan.md5: | gain-release $(ROS_GAIN_VARIANT)/1_2_yosys.v

$(ROS_GAIN_WORK)/plan.tcl: $(ROS_STAMPS)/gain_plan.md5
	rm -rf $(ROS_GAIN_WORK)
	mkdir -p $(ROS_GAIN_WORK)
	$(call ROS_GAIN_JSON,$(ROS_RESULTS)/1_2_yosys.v,$(ROS_GAIN_WORK)/release.json)
	$(call ROS_GAIN_JSON,$(ROS_GAIN_VARIANT)/1_2_yosys.v,$(ROS_GAIN_WORK)/patched.json)
	ROS_GAIN_START=$(ROS_GAIN_START) ROS_GAIN_DUMP=$(ROS_GAIN_WORK)/database.tsv \
	  openroad -no_init -no_splash -exit $(ROS_ROOT)/eco/dump_db.tcl > $(ROS_GAIN_WORK)/dump_db.log 2>&1 \
	  || { cat $(ROS_GAIN_WORK)/dump_db.log; exit 1; }
	python3 $(ROS_ROOT)/eco/cones.py --old $(ROS_GAIN_WORK)/release.json --new $(ROS_GAIN_WORK)/patched.json \
	  --liberty $(ROS_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --db $(ROS_GAIN_WORK)/database.tsv \
	  --plan $(ROS_GAIN_WORK)/plan.tcl.new --report $(ROS_GAIN_WORK)/cones.txt
	mv $(ROS_GAIN_WORK)/plan.tcl.new $@

gain-plan: $(ROS_GAIN_WORK)/plan.tcl

# =============================================================================
# ECO stage
# =============================================================================

# The plan is applied to the signed database as flow variant gain_eco. The
# sign-off timing groups then measure it, and ECO rounds repair what they
# report; the clean variant is linked as gain.
ROS_GAIN_ECO = $(ROS_VARIANTS)/gain_eco
ROS_GAIN_DB  = $(ROS_VARIANTS)/gain

# The sign-off configuration of the variant is not an input: its timing
# part comes from the limits and the constraints, which are.
$(eval $(call ROS_STAMP_RULE,gain_eco,$(ROS_ROOT)/eco/gain.tcl $(ROS_GAIN_WORK)/plan.tcl $(ROS_ROOT)/eco/gain_rounds.sh \
  $(ROS_ROOT)/signoff/ros.limits.toml $(ROS_ROOT)/signoff/ros_power.toml $(ROS_SDC_DEPS) $(ROS_ROOT)/constraints/ros_func.sdc \
  $(ROS_ROOT)/constraints/ros_shift.sdc $(ROS_LATE_DEPS) $(ROS_SCRIPTS)/eco.tcl $(ROS_SCRIPTS)/mend.tcl $(ROS_ROOT)/scripts/eco_left.py))
$(ROS_STAMPS)/gain_eco.md5: | $(ROS_GAIN_WORK)/plan.tcl

$(ROS_GAIN_DB)/6_final.odb: $(ROS_STAMPS)/gain_eco.md5
	rm -rf $(ROS_GAIN_ECO) $(ROS_VARIANTS)/gain_fix_[0-9]* $(ROS_GAIN_DB)
	mkdir -p $(ROS_GAIN_ECO)
	cp $(ROS_GAIN_VARIANT)/1_2_yosys.v $(ROS_GAIN_ECO)/
	$(ROS_GAIN_ORFS) FLOW_VARIANT=gain_eco run RUN_SCRIPT=$(ROS_ROOT)/eco/gain.tcl RUN_LOG_NAME_STEM=6_0_gain \
	  ROS_GAIN_START=$(ROS_GAIN_START) ROS_GAIN_PLAN=$(ROS_GAIN_WORK)/plan.tcl \
	  ROS_GAIN_CHAINS=$(ROS_RESULTS)/scan_chains.txt
	cp $(ROS_GAIN_ECO)/6_1_fill.sdc $(ROS_GAIN_ECO)/6_final.sdc
	$(ROS_GAIN_ORFS) FLOW_VARIANT=gain_eco do-6_report
	$(ROS_GAIN_ORFS) FLOW_VARIANT=gain_eco do-gds
	ROS_ROOT=$(ROS_ROOT) ROS_VARIANTS=$(ROS_VARIANTS) SIGNOFF=$(SIGNOFF) JOBS=$(JOBS) \
	  $(ROS_ROOT)/eco/gain_rounds.sh

gain-eco: $(ROS_GAIN_DB)/6_final.odb

# =============================================================================
# Project checks on the ECO's results
# =============================================================================

# Every netlist and database that the ECO writes
ROS_GAIN_OFFLIST = $(ROS_GAIN_VARIANT)/1_2_yosys.v $(ROS_GAIN_VARIANT)/1_synth.odb \
                   $(addprefix $(ROS_GAIN_ECO)/,6_1_fill.odb 6_final.odb 6_final.v)

gain-checks: $(ROS_CELLS)/approved.txt
	@files="$(ROS_GAIN_OFFLIST)"; \
	for round in $$(ls -d $(ROS_VARIANTS)/gain_fix_[0-9]* 2>/dev/null | sort -V); do \
	  files="$$files $$round/6_1_fill.odb $$round/6_final.odb $$round/6_final.v"; \
	done; \
	for file in $$files; do test -f $$file || { echo "OFFLIST ERROR $$file is missing"; exit 1; }; done; \
	mkdir -p $(ROS_GAIN); status=0; $(ROS_OFFLIST) $$files > $(ROS_GAIN)/offlist.log || status=$$?; \
	cat $(ROS_GAIN)/offlist.log; exit $$status
	$(MAKE) --no-print-directory check-layers ROS_CHECKS=$(ROS_GAIN)/checks \
	  ROS_LAYER_ODB=$(ROS_GAIN_DB)/6_final.odb ROS_LAYER_GDS=$(ROS_GAIN_DB)/6_final.gds
	$(MAKE) --no-print-directory check-scan ROS_CHECKS=$(ROS_GAIN)/checks \
	  ROS_SCAN_DESIGN=$(ROS_GAIN_DB)/6_final.odb ROS_SCAN_CHAINS=$(ROS_GAIN_DB)/scan_chains.txt
	$(ROS_RTL_CHECK) FOURSTATE $(ROS_ROOT)/tests/fourstate_tb.sv $(ROS_GAIN_SRC) $(ROS_GAIN)/checks/fourstate/early +ddc_phase=3.1
	$(ROS_RTL_CHECK) FOURSTATE $(ROS_ROOT)/tests/fourstate_tb.sv $(ROS_GAIN_SRC) $(ROS_GAIN)/checks/fourstate/late +ddc_phase=11.7
	$(ROS_RTL_CHECK) LATENCY $(ROS_ROOT)/tests/latency_tb.sv $(ROS_GAIN_SRC) $(ROS_GAIN)/checks/latency

# =============================================================================
# Sign-off of the ECO and its views
# =============================================================================

# Builds the signed release database where it is missing, then the ECO, the
# project's checks and the whole command on the gain variant
signoff-gain: gain-eco
	$(MAKE) gain-checks
	$(SIGNOFF) run signoff/ros_gain.toml -j $(JOBS) --out build/signoff/ros_gain $(ROS_SIGNOFF_ARGS)

views-gain:
	$(MAKE) views views-check views-check-selftest ROS_VIEW_SOURCE=$(ROS_GAIN_DB) ROS_VIEWS=$(ROS_ROOT)/build/views_gain \
	  ROS_VIEW_SIGNOFF=$(ROS_ROOT)/build/signoff/ros_gain/report.json

# =============================================================================
# Function of the patched copy (also run in CI)
# =============================================================================

function-gain: gain-src
	cd $(ROS_GAIN_SRC) && $(PYTHON) -m pytest -q model
	$(SIGNOFF) run signoff/ros_gain.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function_gain

# =============================================================================
# Picture of the ECO database, new cells highlighted
# =============================================================================

gain-picture:
	mkdir -p $(ROS_PICTURES)
	$(ROS_GAIN_ORFS) FLOW_VARIANT=gain_eco run OR_ARGS=-gui RUN_SCRIPT=$(ROS_ROOT)/eco/picture.tcl \
	  RUN_LOG_NAME_STEM=ros_picture_gain ROS_PICTURE_DB=$(ROS_GAIN_DB)/6_final.odb \
	  ROS_PICTURE_CELLS=$(ROS_GAIN_ECO)/gain_added.txt ROS_PICTURE_OUT=$(ROS_PICTURES)/gain.png

# Rounding noise of the last inverse transform by stage order (release note)
gain-noise: gain-src
	$(PYTHON) $(ROS_ROOT)/eco/gain_noise.py --model $(ROS_GAIN_SRC)/model
