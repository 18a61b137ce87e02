# -----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, scan and layer targets on a placed design
# -----------------------------------------------------------------------------

# =============================================================================
# Targets
# =============================================================================

# ROS_CHECK_ASPECT swaps the expected aspect and outline, so the check can be
# seen to fail
set target(utilization)  52.0
set target(util_margin)  1.0
set target(outline)      {2279.52 1519.56}
set target(aspect)       [expr {[info exists ::env(ROS_CHECK_ASPECT)] ? $::env(ROS_CHECK_ASPECT) : 1.5}]
set target(aspect_margin) 0.01
set target(halo)         40.0
set target(top_layer)    Metal5
set target(supply_layer) TopMetal1
set target(chains)       8

set edges {
    smp_*     left
    clk_*     left
    rst_*     left
    res_*     right
    scan_*    bottom
    test_mode bottom
}

set macro_plan {
    u_egress.u_trip_first.u_sram  R0 north
    u_engine_u.u_bank1.u_sram     R0 north
    u_engine_u.u_bank0.u_sram     R0 north
    u_egress.u_trip_second.u_sram MX south
    u_engine_d.u_bank1.u_sram     MX south
    u_engine_d.u_bank0.u_sram     MX south
    u_replica.u_sram              MX west
    u_twiddle.u_sram              R0 west
}

set failures 0
set listed_failures 0

# Pending rows
# A miss listed in signoff/pending under floorplan:ITEM still prints FAIL,
# and the check ends OPEN. A listed item that passes fails the check, so a
# row cannot outlive its miss.
array set listed {}
if {![info exists ::env(ROS_PENDING)] || ![file readable $::env(ROS_PENDING)]} {
    puts "FAIL input: ROS_PENDING is not set or not readable"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
set pending_file [open $::env(ROS_PENDING)]
foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^floorplan:(\S+)\s+(\S.*)$} $line -> item reason]} {
        set listed($item) $reason
    } elseif {[regexp {^floorplan:} $line]} {
        puts "FAIL input: pending row without a reason: $line"
        puts "FLOORPLAN CHECK FAIL"
        exit 1
    }
}
close $pending_file
array set reported {}

proc report {ok name detail} {
    global failures listed_failures listed reported
    set reported($name) 1
    if {$ok && [info exists listed($name)]} {
        puts "FAIL $name: $detail (listed in signoff/pending, but met)"
        incr failures
    } elseif {$ok} {
        puts "PASS $name: $detail"
    } elseif {[info exists listed($name)]} {
        puts "FAIL $name: $detail (listed in signoff/pending)"
        incr listed_failures
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================================
# Inputs
# =============================================================================

foreach name {ROS_ODB ROS_FLOORPLAN_ODB ROS_SETTINGS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL input: $name is not set or not readable"
        puts "FLOORPLAN CHECK FAIL"
        exit 1
    }
}
if {[catch {source $::env(ROS_SETTINGS)} message]} {
    puts "FAIL input: $::env(ROS_SETTINGS): $message"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}

# =============================================================================
# Starting utilization
# =============================================================================

# Cells and macros over the core, on the floorplan after the scan swap and
# before any placement buffer
proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(ROS_FLOORPLAN_ODB)} message] || [$floorplan_db getChip] eq "NULL"} {
    puts "FAIL input: $::env(ROS_FLOORPLAN_ODB): $message"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
set start_utilization [utilization [[$floorplan_db getChip] getBlock]]
report [expr {abs($start_utilization - $target(utilization)) <= $target(util_margin)}] utilization \
    [format "%.2f%% at floorplan, target %.0f%% within %.0f point" \
        $start_utilization $target(utilization) $target(util_margin)]
report [expr {$settings(ROS_CORE_UTILIZATION) == $target(utilization)}] utilization_setting \
    "flow sizes the core for $settings(ROS_CORE_UTILIZATION)%"
odb::dbDatabase_destroy $floorplan_db

if {[catch {read_db $::env(ROS_ODB)} message]} {
    puts "FAIL input: $::env(ROS_ODB): $message"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts [format "info: placed utilization %.2f%%" [utilization $block]]

# =============================================================================
# Outline
# =============================================================================

lassign $target(outline) outline_x outline_y
if {[info exists ::env(ROS_CHECK_ASPECT)]} {
    lassign [list $outline_y $outline_x] outline_x outline_y
}
report [expr {abs([um [$die dx]] - $outline_x) < 0.01 && abs([um [$die dy]] - $outline_y) < 0.01}] outline \
    [format "die %.2f x %.2f um, kept outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $outline_x $outline_y]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect - $target(aspect)) <= $target(aspect_margin)}] aspect \
    [format "die %.2f x %.2f um, %.4f:1, target %.3f:1" [um [$die dx]] [um [$die dy]] $aspect $target(aspect)]
report [expr {$settings(ROS_ASPECT_RATIO) == $target(aspect)}] aspect_setting \
    "flow sets $settings(ROS_ASPECT_RATIO):1"

# =============================================================================
# Macros
# =============================================================================

set halo [expr {round($target(halo) * [$block getDbUnitsPerMicron])}]
lassign $settings(MACRO_PLACE_HALO) halo_x halo_y
report [expr {$settings(ROS_MACRO_HALO) == $target(halo) && $halo_x == $target(halo) && $halo_y == $target(halo)}] \
    halo_setting "flow sets $settings(ROS_MACRO_HALO) um, macro placer $halo_x by $halo_y um"

foreach {name orientation row} $macro_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        report 0 macro/$name "missing"
        continue
    }
    set box [$inst getBBox]
    set flush 1
    switch $row {
        north { set flush [expr {[$box yMax] == [$core yMax]}] }
        south { set flush [expr {[$box yMin] == [$core yMin]}] }
        west  { set flush [expr {[$box xMin] == [$core xMin]}] }
    }
    report [expr {[$inst getOrient] eq $orientation && $flush && [$inst getPlacementStatus] in {FIRM LOCKED}}] macro/$name \
        "[$inst getOrient] [$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]], planned $orientation flush $row"

    # Keep-out: no row and no cell within the halo
    set xl [expr {[$box xMin] - $halo + 1}]
    set yl [expr {[$box yMin] - $halo + 1}]
    set xh [expr {[$box xMax] + $halo - 1}]
    set yh [expr {[$box yMax] + $halo - 1}]
    set intruders {}
    foreach row_object [$block getRows] {
        set row_box [$row_object getBBox]
        if {[$row_box xMin] < $xh && [$row_box xMax] > $xl && [$row_box yMin] < $yh && [$row_box yMax] > $yl} {
            lappend intruders [$row_object getName]
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $xh && [$other_box xMax] > $xl && [$other_box yMin] < $yh && [$other_box yMax] > $yl} {
            lappend intruders [$other getName]
        }
    }
    report [expr {![llength $intruders]}] keepout/$name \
        "[llength $intruders] rows or cells within $target(halo) um [lrange $intruders 0 2]"
}

set north_east [[$block findInst u_egress.u_trip_first.u_sram] getBBox]
set south_east [[$block findInst u_egress.u_trip_second.u_sram] getBBox]
report [expr {[$north_east xMax] == [$core xMax] && [$south_east xMax] == [$core xMax]}] macro_rows \
    "trip buffers at the east corners"

# =============================================================================
# Pins
# =============================================================================

set misplaced {}
set unexpected {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        lappend unexpected $name
        continue
    }
    incr counted
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set on_edge [switch $side {
                left   { expr {[$box xMin] == [$die xMin]} }
                right  { expr {[$box xMax] == [$die xMax]} }
                bottom { expr {[$box yMin] == [$die yMin]} }
            }]
            if {!$on_edge} {
                lappend misplaced "$name off the $side edge"
            }
            if {[$layer getRoutingLevel] > [[$tech findLayer $target(top_layer)] getRoutingLevel]} {
                lappend misplaced "$name on [$layer getName]"
            }
        }
    }
}
report [expr {![llength $misplaced] && ![llength $unexpected]}] pins \
    "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 3], unexpected [lrange $unexpected 0 3]"

# =============================================================================
# Layers
# =============================================================================

set top_level [[$tech findLayer $target(top_layer)] getRoutingLevel]
set supply    [$tech findLayer $target(supply_layer)]
set routing_top [$tech findLayer $settings(MAX_ROUTING_LAYER)]
report [expr {$routing_top ne "NULL" && [$routing_top getRoutingLevel] <= $top_level}] routing_setting \
    "signals routed up to $settings(MAX_ROUTING_LAYER)"

# Every shape above TopMetal1 (TopMetal2 and its via) is counted, supply
# or signal, and every signal shape above Metal5
set above_supply 0
set above_signal 0
set supply_pins  {}
foreach net [$block getNets] {
    set is_supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > [$supply getRoutingLevel]} {
                incr above_supply
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$is_supply} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
                    incr above_signal
                }
            }
        }
    }
    if {$is_supply} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend supply_pins [[$box getTechLayer] getName]
                }
            }
        }
    }
}
foreach blockage [$block getObstructions] {
    set layer [[$blockage getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$supply getRoutingLevel]} {
        incr above_supply
    }
}
report [expr {$above_supply == 0}] no_topmetal2 "$above_supply shapes above $target(supply_layer)"
report [expr {$above_signal == 0}] signal_layers "$above_signal signal wire segments above $target(top_layer)"
set supply_layers [lsort -unique $supply_pins]
report [expr {$supply_layers eq $target(supply_layer)}] supply_pins \
    "[llength $supply_pins] supply pin shapes on [join $supply_layers {, }]"

# =============================================================================
# Scan chains
# =============================================================================

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Loads of a net, through buffers: scan inputs (SCD) and scan outputs
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through tree buffers, inverters and gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return none
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return [[$inst getMaster] getName]
        }
    }
    return loop
}

# A synchronizer stage that feeds the next stage: apart from scan, its only
# load is the D pin of a flip-flop on its own clock, and its D comes from a
# flip-flop on another clock, a reset pin or a tie cell
proc synchronizer_stage {inst} {
    set clock [clock_source [$inst findITerm CLK]]
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$iterm getNet] getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                return 0
            }
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
                lappend loads $load
            }
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    if {[$next findITerm CLK] eq "NULL" || [clock_source [$next findITerm CLK]] ne $clock} {
        return 0
    }
    set d_net [[$inst findITerm D] getNet]
    foreach bterm [$d_net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        if {[$driver findITerm CLK] ne "NULL" && [clock_source [$driver findITerm CLK]] ni [list $clock none]} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}

set stitched 0
for {set index 0} {$index < $target(chains)} {incr index} {
    set expected_clock [expr {$index == 0 ? "clk_ddc" : "clk_core"}]
    set port [$block findBTerm "scan_in\[$index\]"]
    set problems {}
    set clocks {}
    set members {}
    set length 0
    set net [$port getNet]
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "[llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match "*dbBTerm*" $load]} {
            if {[$load getName] ne "scan_out\[$index\]"} {
                lappend problems "ends on [$load getName]"
            }
            break
        }
        incr length
        if {$length > $scan_flops} {
            lappend problems "loop"
            break
        }
        lappend clocks [clock_source [$load findITerm CLK]]
        lappend members $load
        set last $load
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$load getName] has no Q net"
            break
        }
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne $expected_clock} {
        lappend problems "clocks [join $clocks {, }], expected $expected_clock"
    }
    foreach inst $members {
        if {[synchronizer_stage $inst]} {
            lappend problems "synchronizer stage [$inst getName] on the chain"
        }
    }
    incr stitched $length
    report [expr {![llength $problems] && $length > 0}] chain/$index \
        "$length flip-flops on [join $clocks {, }] [join $problems {; }]"
}
report [expr {$stitched == $scan_flops}] chains "$stitched of $scan_flops scan flip-flops stitched"

# =============================================================================
# Verdict
# =============================================================================

foreach name [lsort [array names listed]] {
    if {![info exists reported($name)]} {
        puts "FAIL pending: floorplan:$name names no item of this check"
        incr failures
    }
}
if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
if {$listed_failures} {
    puts "FLOORPLAN CHECK OPEN ($listed_failures listed in signoff/pending)"
    exit 0
}
puts "FLOORPLAN CHECK PASS"
exit 0
