# -----------------------------------------------------------------------------
# supply_check.tcl  Supply connectivity after detailed placement
# -----------------------------------------------------------------------------

# Repair and port buffers come without supply connections, so they are
# joined here before the pins are counted.
global_connect

# Supply pins on no net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} { puts "supply_check: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
        }
    }
}
if {$unconnected > 0} {
    error "supply_check: $unconnected supply pins are on no net"
}

# Every placed cell and every macro supply pin must reach the grid. An
# unconnected pin stops the stage here (PSM-0069).
foreach net {VDD VSS} {
    check_power_grid -net $net
}
