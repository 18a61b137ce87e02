# -----------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops in place of plain ones
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_df* $name]} {
        return NULL
    }
    return [[ord::get_db] findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
}

# =============================================================================
# Synchronizer stages
# =============================================================================

# A synchronizer stage that feeds the next stage keeps its plain flip-flop.
# It then drives that stage and nothing else, and no chain can end on it.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[regexp {(^|\.)(u_sync|sync_q)} [$inst getName]] && [scan_twin $inst] ne "NULL"} {
        lappend synchronizers $inst
    }
}
set kept {}
foreach inst $synchronizers {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $synchronizers [$load getInst]] >= 0} {
            lappend kept $inst
            break
        }
    }
}

# =============================================================================
# Swap
# =============================================================================

# The scan twin has two more pins, which odb's swapMaster refuses, so each
# flip-flop is rebuilt under its own name with the same connections.
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq "NULL"} {
        continue
    }
    if {[lsearch -exact $kept $inst] >= 0} {
        incr plain
        continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setOrient $orient
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped, $plain synchronizer stages kept plain"
