# -----------------------------------------------------------------------------
# pdn.tcl  Power grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------

# =============================================================================
# Supply connections
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# TopMetal2 is left to the chip, so the block's supply pins are its
# TopMetal1 straps and the ring's horizontal sides use Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_ring   -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# Metal5 runs parallel to the Metal1 rails, so a strap in the logic area
# cannot join them and blocks their via stacks to TopMetal1 (PDN-0179). The
# logic area therefore keeps Metal5 free for the buses, apart from the ring.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# Macro grid
# =============================================================================

# Each SRAM has VDD!, VDDARRAY! and VSS! as upright Metal4 stripes. Metal5
# straps across the macro join them to the TopMetal1 straps above.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [lsearch -exact $macros $master] < 0} {
        lappend macros $master
    }
}

define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.2 -pitch 40.0 -offset 10.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
