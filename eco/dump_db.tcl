# -----------------------------------------------------------------------------
# dump_db.tcl  Nets and drivers of the signed database
# -----------------------------------------------------------------------------

read_db $::env(ROS_GAIN_START)
set block [ord::get_db_block]
set out   [open $::env(ROS_GAIN_DUMP) w]

# =============================================================================
# Nets with their drivers
# =============================================================================

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver "-"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts $out "net\t[$net getName]\t$driver\t[llength [$net getITerms]]"
}

# =============================================================================
# Instances
# =============================================================================

foreach inst [$block getInsts] {
    set location [$inst getLocation]
    puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t[lindex $location 0]\t[lindex $location 1]"
}
close $out
