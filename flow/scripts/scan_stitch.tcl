# -----------------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched by location
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(4 * 3.78 * $dbu)}]

# =============================================================================
# Scan flip-flops by clock
# =============================================================================

set domain [dict create]
foreach clock {clk_core clk_ddc} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} {
            error "scan_stitch: $name is clocked by both clocks"
        }
        dict set domain $name $clock
    }
}

set flops(clk_core) {}
set flops(clk_ddc)  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan_stitch: scan flip-flop $name has no clock"
    }
    set box [$inst getBBox]
    lappend flops([dict get $domain $name]) \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Order
# =============================================================================

# A chain runs north through the west half of its flip-flops and back south
# through the east half, in bands of four rows that alternate direction, so
# it starts and ends near the south edge where the scan pins are.
proc band_order {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

proc chain_order {entries band} {
    set by_x [lsort -integer -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    set up   [band_order [lrange $by_x 0 [expr {$half - 1}]] $band]
    set down [lreverse [band_order [lrange $by_x $half end] $band]]
    return [concat $up $down]
}

set chains(0) [chain_order $flops(clk_ddc) $band]

# clk_core flip-flops are split west to east into seven strips of equal count
set core_by_x [lsort -integer -index 1 $flops(clk_core)]
set count [llength $core_by_x]
for {set index 1} {$index <= 7} {incr index} {
    set first [expr {($index - 1) * $count / 7}]
    set last  [expr {$index * $count / 7 - 1}]
    set chains($index) [chain_order [lrange $core_by_x $first $last] $band]
}

# =============================================================================
# Stitch
# =============================================================================

# scan_in[i] feeds the first SCD, each Q the next SCD, and the last Q drives
# scan_out[i]. The tie that held scan_out[i] low until now is removed.
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < 8} {incr index} {
    if {![llength $chains($index)]} {
        error "scan_stitch: chain $index has no flip-flops"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chains($index) {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $q connect $previous
        }
        puts $record "$index [$inst getName]"
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set held [$port getNet]
    $port connect $previous
    if {$held ne "NULL" && ![llength [$held getBTerms]]} {
        foreach iterm [$held getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$held getITerms]]} {
            odb::dbNet_destroy $held
        }
    }
    puts "scan_stitch: chain $index, [llength $chains($index)] flip-flops"
}
close $record
