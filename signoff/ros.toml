# -----------------------------------------------------------------------------
# ros.toml  Sign-off configuration of level ros
# -----------------------------------------------------------------------------

include = "signoff/ros.limits.toml"
design  = "design.json"
patience = 4

# =============================================================================
# Files from the flow
# =============================================================================

[vars]
results = "build/flow/results/ihp-sg13g2/ros/base"
final   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ros_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ros_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
