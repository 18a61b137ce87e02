# -----------------------------------------------------------------------------
# clock_report.tcl  Clock tree structure and arrivals at one corner
# -----------------------------------------------------------------------------

# One corner per session, because with several corners loaded the
# propagated latencies of the corners mix.
set corner   $::env(ROS_CLOCK_CORNER)
set odb_file $::env(ROS_CLOCK_ODB)
set sdc_file $::env(ROS_CLOCK_SDC)
set spef     $::env(ROS_CLOCK_SPEF)
set libs     $::env(ROS_CLOCK_LIBS)
set clocks   $::env(ROS_CLOCK_NETS)
set out_file $::env(ROS_CLOCK_OUT)

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach file [list $odb_file $sdc_file $spef {*}$libs] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}

# =============================================================================
# Design, views and parasitics
# =============================================================================

# Clock gates are the Liberty cells marked as integrated gates
set gate_masters {}
foreach lib $libs {
    read_liberty $lib
    set stream [open $lib]
    set text [read $stream]
    close $stream
    foreach {- name} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?clock_gating_integrated_cell} $text] {
        lappend gate_masters $name
    }
}
if {![llength $gate_masters]} {
    fail "no integrated clock gate in $libs"
}

read_db $odb_file
set block [ord::get_db_block]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A property query before the first timing update crashes the timer
report_worst_slack -max

proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin $name"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no arrival at $name ($value)"
    }
    return $value
}

set out [open $out_file w]
puts $out "corner\t$corner"

# =============================================================================
# Trace from each clock port
# =============================================================================

# Each net is followed through buffers, inverters and gates. A pin that is
# none of these, nor a register or macro clock pin, stops the report.
set macro_pins {}
foreach clock $clocks {
    set root [$block findNet $clock]
    if {$root eq "NULL" || [llength [$root getBTerms]] != 1} {
        fail "no clock port net $clock"
    }
    set queue [list [list $root 0 0 - $clock]]
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gates gate driver
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set name   [$inst getName]
            set master [$inst getMaster]
            set cell   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {[$master getType] eq "CORE_ANTENNACELL"} continue

            if {[$master isBlock]} {
                if {![string match *CLK $pin] || [string match *BIST* $pin]} {
                    fail "$clock reaches macro pin $name/$pin"
                }
                puts $out [join [list sink $clock $name/$pin macro $level $gates $gate $driver [arrival $name/$pin]] \t]
                lappend macro_pins [list $clock $inst $pin]
                incr sinks
                continue
            }

            set liberty [sta::find_liberty_cell $cell]
            if {$liberty eq "NULL" || $liberty eq ""} {
                fail "no Liberty cell $cell for $name"
            }
            set outputs {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
                    lappend outputs [$other getNet]
                }
            }

            if {$cell in $gate_masters} {
                if {$pin ne "CLK"} {
                    fail "$clock reaches gate pin $name/$pin"
                }
                puts $out [join [list gate $clock $name $cell [expr {$level + 1}] $driver [arrival $name/$pin]] \t]
                foreach output $outputs {
                    if {$output ne "NULL"} {
                        lappend queue [list $output [expr {$level + 1}] [expr {$gates + 1}] $name $name]
                    }
                }
                continue
            }

            if {[$liberty is_buffer] || [$liberty is_inverter]} {
                puts $out [join [list tree $clock $name $cell [expr {$level + 1}] $driver] \t]
                foreach output $outputs {
                    if {$output ne "NULL"} {
                        if {[llength [$output getBTerms]]} {
                            fail "$clock leaves the block through $name"
                        }
                        lappend queue [list $output [expr {$level + 1}] $gates $gate $name]
                    }
                }
                continue
            }

            if {[get_property [sta::find_pin $name/$pin] is_register_clock]} {
                puts $out [join [list sink $clock $name/$pin register $level $gates $gate $driver [arrival $name/$pin]] \t]
                incr sinks
                continue
            }

            fail "$clock reaches $name/$pin ($cell), which is no buffer, gate, register or macro"
        }
    }
    if {!$sinks} {
        fail "$clock reaches no register or macro"
    }
}

# =============================================================================
# SRAM clock leads
# =============================================================================

# Capture registers are found as the tree builder finds them: registers
# within three gates of the port's read data outputs.
proc capture_registers {macro port} {
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set registers {}
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set registers [$inst getName] 1
                    continue
                }
                foreach output [$inst getITerms] {
                    set net_out [$output getNet]
                    if {[[$output getMTerm] getIoType] ne "OUTPUT" || $net_out eq "NULL"} continue
                    if {[dict exists $seen [$net_out getName]]} continue
                    dict set seen [$net_out getName] 1
                    lappend next $net_out
                }
            }
        }
        set frontier $next
    }
    return [dict keys $registers]
}

foreach entry $macro_pins {
    lassign $entry clock macro pin
    set port [lindex [split $pin _] 0]
    set registers [capture_registers $macro $port]
    if {![llength $registers]} {
        fail "no capture register on [$macro getName]/${port}_DOUT"
    }
    set sum 0.0
    foreach name $registers {
        set sum [expr {$sum + [arrival $name/CLK]}]
    }
    set capture [expr {$sum / [llength $registers]}]
    set time [arrival [$macro getName]/$pin]
    puts $out [join [list lead $clock [$macro getName]/$pin [format %.4f $capture] $time \
                         [format %.4f [expr {$capture - $time}]] [llength $registers]] \t]
}

puts $out "end"
close $out
puts "clock_report: $corner written to $out_file"
