# -----------------------------------------------------------------------------
# route_extract.tcl  Parasitics of the detailed routes for the hold round
# -----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in its own session,
# after which the router stops on them (DRT-1010), so it runs apart.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_route.spef
