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

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A synchronizer stage that feeds the next stage keeps its plain flip-flop.
# It then drives that stage and nothing else, and no chain can end on it.
# Such a stage is found by structure: its only load is the D pin of a
# flip-flop on the same clock, and its own D comes from a flip-flop on the
# other clock, a reset pin or a tie cell.
set kept {}
foreach inst [$block getInsts] {
    if {[scan_twin $inst] eq "NULL"} {
        continue
    }
    set loads {}
    set ports 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr ports [llength [[$iterm getNet] getBTerms]]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
    }
    if {$ports || [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        continue
    }
    set next [[lindex $loads 0] getInst]
    set clock [clock_port [$inst findITerm CLK]]
    if {[$next findITerm CLK] eq "NULL" || [clock_port [$next findITerm CLK]] ne $clock} {
        continue
    }
    set source ""
    set d_net [[$inst findITerm D] getNet]
    foreach bterm [$d_net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
            set source "pin [$bterm getName]"
        }
    }
    foreach iterm [$d_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            set source "tie"
        } elseif {[$driver findITerm CLK] ne "NULL" && [clock_port [$driver findITerm CLK]] ni [list $clock ""]} {
            set source "[clock_port [$driver findITerm CLK]] flip-flop"
        }
    }
    if {$source ne ""} {
        lappend kept $inst
        puts "scan_swap: synchronizer stage [$inst getName] on $clock, from $source"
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
