# -----------------------------------------------------------------------------
# views.tcl  Netlist, abstract and parasitics of the final database
# -----------------------------------------------------------------------------

set views $::env(ROS_VIEWS)
read_db $::env(ROS_VIEW_ODB)
set block [ord::get_db_block]

# Netlist
write_verilog $views/ros.v

# =============================================================================
# Abstract
# =============================================================================

write_abstract_lef -bloat_occupied_layers $views/ros.lef

# Every TopMetal1 wire of VDD and VSS (straps and ring sides) must be a port
# of its supply pin. The abstract takes the pins from the block terminals, so
# a supply without terminal pins gets its ports from the wires instead.
set lef [open $views/ros.lef r]
set text [read $lef]
close $lef

set scale [$block getDbUnitsPerMicron]
set supplies ""
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]] { expr {double($value) / $scale} }]]
        }
    }
    if {![llength $straps]} { error "$name has no TopMetal1 wire" }

    if {[regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> body]} {
        set ports [lmap rect [regexp -all -inline {RECT\s+[-0-9. ]+} $body] {
            format "%.3f %.3f %.3f %.3f" {*}[lrange $rect 1 4]
        }]
        foreach strap $straps {
            if {$strap ni $ports} { error "$name wire $strap is no port of the abstract" }
        }
        puts "supply pin $name: [llength $straps] TopMetal1 wires, all of them ports"
        continue
    }

    set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    append supplies "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER TopMetal1 ;\n"
    foreach strap $straps { append supplies "        RECT $strap ;\n" }
    append supplies "    END\n  END $name\n"
    puts "supply pin $name: [llength $straps] TopMetal1 wires added as ports"
}

if {$supplies ne ""} {
    set at [string first "\n  OBS" $text]
    if {$at < 0} { error "no OBS section in the abstract" }
    set lef [open $views/ros.lef w]
    puts -nonewline $lef "[string range $text 0 $at]$supplies[string range $text [expr {$at + 1}] end]"
    close $lef
}

# =============================================================================
# Parasitics
# =============================================================================

# The flow lowers the via resistances for its own estimates. Extraction takes
# the cut resistances of the technology LEF instead, as sign-off does.
set tech_lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
set layer ""
set type  ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name; set type "" }
    if {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} continue
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut resistance $layer $ohms"
    }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/ros_nominal.spef
