# -----------------------------------------------------------------------------
# floorplan.tcl  Outline and core size from the synthesized netlist
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set utilization [expr {$::env(ROS_CORE_UTILIZATION) / 100.0}]
set aspect      $::env(ROS_ASPECT_RATIO)
set halo        $::env(ROS_MACRO_HALO)
set site_width  0.48
set row_height  3.78

# =============================================================================
# Area to place
# =============================================================================

# The area is counted as it will stand after this stage. ABC buffers are
# removed (REMOVE_ABC_BUFFERS), so they are left out. Tie fanout repair gives
# every tied pin its own tie cell, which matters because each flip-flop
# without a reset has its reset pin tied. Every flip-flop is counted at its
# scan twin's area, because the scan swap follows too.
set macro_area 0.0
set cell_area  0.0
set buffer_count 0
set flop_count   0
set tie_count    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                incr tie_count $loads
                set cell_area [expr {$cell_area + $loads * $area}]
            }
        }
        continue
    }
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {$lib_cell ne "" && [[lindex $lib_cell 0] is_buffer]} {
        incr buffer_count
        continue
    }
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# =============================================================================
# Outline
# =============================================================================

# Margins hold the supply ring and are whole sites and rows. The die is
# exactly aspect:1, so the core is (aspect * (h + 2 my) - 2 mx) wide for a
# core height h, and h solves aspect h^2 + (2 aspect my - 2 mx) h = area.
set margin_x [expr {37 * $site_width}]
set margin_y [expr {5 * $row_height}]
set linear   [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set height   [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set height   [expr {round($height / $row_height) * $row_height}]
set width    [expr {$aspect * ($height + 2 * $margin_y) - 2 * $margin_x}]
set width    [expr {round($width / $site_width) * $site_width}]

# A fixed core size, where one is given, stands in for the computed one
if {[info exists ::env(ROS_CORE_SIZE)] && [llength $::env(ROS_CORE_SIZE)] == 2} {
    lassign $::env(ROS_CORE_SIZE) width height
    puts [format "floorplan: core fixed at %.2f x %.2f um" $width $height]
}

# The north row (trip first, U1, U0) must fit with the 192 um that the south
# scan pins use west of D0. A smaller netlist widens the core and lowers the
# utilization, which the floorplan check then reports.
set row_length 192.0
foreach master_name {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    set master [[ord::get_db] findMaster $master_name]
    set row_length [expr {$row_length + [$master getWidth] / 1000.0 + 2 * $halo}]
}
set row_length [expr {$row_length - 2 * $halo}]
if {$width < $row_length} {
    puts "floorplan: core widened from $width to fit the macro rows ($row_length um)"
    set width  [expr {ceil($row_length / $site_width) * $site_width}]
    set height [expr {round((($width + 2 * $margin_x) / $aspect - 2 * $margin_y) / $row_height) * $row_height}]
}

set die_width  [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

puts [format "floorplan: cells         %10.0f um2 (%d flops at scan area, %d tied pins, %d buffers left out)" \
    $cell_area $flop_count $tie_count $buffer_count]
puts [format "floorplan: macros        %10.0f um2" $macro_area]
puts [format "floorplan: core target   %10.0f um2 at %.0f%%" $core_target [expr {100 * $utilization}]]
puts [format "floorplan: core          %.2f x %.2f um, %.1f%% utilization" \
    $width $height [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "floorplan: die           %.2f x %.2f um, aspect %.4f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

# =============================================================================
# Settings record
# =============================================================================

# The floorplan check reads the settings that this run used
set record [open $::env(RESULTS_DIR)/ros_settings.tcl w]
foreach name {ROS_CORE_UTILIZATION ROS_ASPECT_RATIO ROS_MACRO_HALO MACRO_PLACE_HALO
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER DIE_AREA CORE_AREA} {
    puts $record [list set settings($name) $::env($name)]
}
close $record
