# -----------------------------------------------------------------------------
# ros_gain.toml  Sign-off configuration of level ros, variant gain (ECO 1)
# -----------------------------------------------------------------------------

include = ["signoff/ros.limits.toml", "signoff/ros_power.toml"]
name    = "ros-$variant"
design  = "build/gain/src/design.json"
patience = 4

# =============================================================================
# Files from the ECO stage
# =============================================================================

[vars]
variant = "gain"
results = "build/flow/results/ihp-sg13g2/ros/gain"
final   = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/ros/gain_synth/1_2_yosys.v"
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

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, so the RTL and the synthesized netlist tie scan_out low and leave scan_en and scan_in unread. Both netlists are compared in functional mode."

# =============================================================================
# Clock crossings
# =============================================================================

# Sample FIFO pointers
# Synthesis merges the top bit of each Gray pointer with the top bit of its
# binary count, so that bit crosses under the count's name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray", "u_ingress.write_count[3]",
          "u_ingress.read_gray", "u_ingress.read_count[3]"]
reason = "Gray-coded write and read pointers of the sample FIFO, one bit changing per step, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.entry"]
to     = ["u_ingress.fifo_data"]
reason = "a FIFO word is loaded only behind the synchronized write pointer, so it was written before its pointer step crossed and holds until the read pointer has passed it"

# Flush handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.flush_request", "u_ingress.flush_ack"]
reason = "four-phase flush request and acknowledgement, each held until the other side has answered"

# Resets
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pin clears the registers directly and is driven by the tester like the other test pins"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the reset synchronizer of each clock"

[[crossing]]
scheme = "reset"
from   = ["rst_ddc_n"]
reason = "sampled by a two-flop synchronizer in clk_ddc and used only as a synchronous block"


# =============================================================================
# ECO against the signed release database
# =============================================================================

[frozen]
start  = "build/flow/results/ihp-sg13g2/ros/signed/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_152620_",
          "_154428_", "_154433_", "_154435_", "_154438_", "_154442_", "_154444_", "_154447_", "_154450_", "_154452_",
          "_155157_", "_155159_", "_155164_", "_155166_", "_155172_", "_155174_"]
reason = "release 1.1 is a functional ECO on the signed release 1.0 database, and the gates that the changed cones no longer use are removed. _152620_ (a21o) formed the shift select ahead of u_sequencer.bf_shift16, which now takes the select that also reads the pulse's gain exponent. _154428_ to _154452_ and _155157_ to _155174_ formed the input selects of bits 28 to 30 of u_egress.skid_data[0] and [1], which took constant zeros from the header in release 1.0 and now take the header's gain bits."

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 400
