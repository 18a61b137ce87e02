# -----------------------------------------------------------------------------
# ros.toml  Sign-off configuration of level ros
# -----------------------------------------------------------------------------

include = ["signoff/ros.limits.toml", "signoff/ros_power.toml"]
design  = "design.json"
patience = 4

# =============================================================================
# Files from the flow
# =============================================================================

[vars]
results = "build/flow/results/ihp-sg13g2/ros/signed"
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

# =============================================================================
# Second bench
# =============================================================================

[[extra_bench]]
top      = "ros_extra_tb"
files    = ["tests/ros_extra_tb.sv"]
plusargs = ["+test=drain_rate +seed=1",
            "+test=header_hold",
            "+test=whole_case +case=threshold_edge",
            "+test=ddc_cut +seed=2",
            "+test=ddc_kept +seed=5",
            "+test=ddc_twice +kind=pulse +seed=3",
            "+test=ddc_twice +kind=control +seed=4",
            "+test=ddc_twice +kind=replica +seed=7"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, so the RTL and the synthesized netlist tie scan_out low and leave scan_in unread (scan_en reaches only the clock gates' test enables). Both netlists are compared in functional mode."

# =============================================================================
# Clock crossings
# =============================================================================

# Sample FIFO pointers
# Synthesis merges the top bit of the read side's Gray pointer with the top
# bit of its binary count, so that bit crosses under the count's name. The
# write side's Gray pointer is a register of its own.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray",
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
reason = "test mode bypasses the reset synchronizers, so the pin clears the registers directly; the tester changes it only while both clocks are stopped (integration notes, section 5)"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through the reset synchronizer of each clock"

[[crossing]]
scheme = "reset"
from   = ["rst_ddc_n"]
reason = "sampled by a two-flop synchronizer in clk_ddc and used only as a synchronous block"

