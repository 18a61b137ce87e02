# -----------------------------------------------------------------------------
# gain.mk  ECO 1 (profile gain): patched sources, ECO stage and sign-off
# -----------------------------------------------------------------------------

ROS_GAIN     = $(ROS_ROOT)/build/gain
ROS_GAIN_SRC = $(ROS_GAIN)/src
ROS_GAIN_PATCHES = $(ROS_ROOT)/eco/gain_rtl.patch $(ROS_ROOT)/eco/gain_bench.patch

.PHONY: gain-src gain-bench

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
