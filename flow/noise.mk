# -----------------------------------------------------------------------------
# noise.mk  Rounding noise of the profile gain's last inverse stage
# -----------------------------------------------------------------------------

.PHONY: gain-noise

gain-noise:
	$(PYTHON) $(ROS_ROOT)/model/gain_noise.py --model $(ROS_ROOT)/model
