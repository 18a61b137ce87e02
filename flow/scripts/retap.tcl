# -----------------------------------------------------------------------------
# retap.tcl  SRAM clock taps moved on the routed design
# -----------------------------------------------------------------------------

# Each SRAM clock pin is driven by its own tap buffer (macro_clkbuf_*). A pin
# whose measured lead on its capture registers is off the planned lead by more
# than the tolerance has its tap buffer's input moved to the upper tree net
# whose arrival brings the pin closest to the plan. The leads come from the
# clock report of the database at the slow corner on sign-off's parasitics;
# the arrivals of the candidate nets come from this session.
proc ros_retap {leads_file lead tolerance reach} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Measured leads
    set pins {}
    foreach line [split [exec cat $leads_file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "lead"} continue
        if {[llength $fields] != 7} {
            error "retap: unparsed line in $leads_file: $line"
        }
        lassign $fields - - pin capture time
        lappend pins [list $pin $capture $time]
    }
    if {![llength $pins]} {
        error "retap: no SRAM lead in $leads_file"
    }

    # Nets of the ungated clk_core tree, found from the port through its
    # buffers, that drive only buffers, delay cells and clock gates: every
    # load's own output carries a clock. These are the nets a tap may join,
    # as at the tree stage (cts_post.tcl); leaf nets, whose loads are
    # registers, keep no free load. The port net and the trunk nets, which
    # carry a non-default rule, are left alone.
    set candidates {}
    set queue [list [$block findNet clk_core]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffers {}
        set upper 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
            set clock 0
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {!$clock} {
                set upper 0
            }
        }
        if {$upper && [$net getName] ne "clk_core" && [$net getNonDefaultRule] eq "NULL"} {
            lappend candidates $net
        }
        foreach inst $buffers {
            if {[string match macro_clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    puts "retap: [llength $candidates] nets of the ungated clk_core tree can take a tap"

    # Arrival and location of every pin of the candidate nets
    set candidate_pins {}
    foreach net $candidates {
        set loads 0
        set points {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lassign [$iterm getAvgXY] - x y
            lappend points [list $x $y [get_property [get_pins $name] arrival_max_rise]]
        }
        lappend candidate_pins [list $net $loads $points]
    }

    set moved 0
    foreach entry $pins {
        lassign $entry pin capture time
        set target [expr {$capture - $lead}]
        if {abs($time - $target) <= $tolerance} continue

        # The tap buffer and its input
        lassign [split $pin /] macro_name pin_name
        set iterm [[$block findInst $macro_name] findITerm $pin_name]
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match macro_clkbuf_* [$buffer getName]]} {
            error "retap: $pin is not driven by a tap buffer"
        }
        set input [$buffer findITerm A]
        set source [$input getNet]
        lassign [$input getAvgXY] - bx by
        set now [get_property [get_pins [$buffer getName]/A] arrival_max_rise]

        # Each master's delay to the pin, measured in place on the pin's own
        # wire. The delay cells give steps finer than a tree level.
        set original [$buffer getMaster]
        set base [get_property [get_pins $pin] arrival_max_rise]
        set shifts {}
        foreach master_name $::env(ROS_RETAP_MASTERS) {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            dict set shifts $master_name [expr {[get_property [get_pins $pin] arrival_max_rise] - $base}]
        }
        $buffer swapMaster $original

        # A longer branch costs its delay, so of two nets that reach the plan
        # equally the nearer one is taken.
        set best {}
        foreach candidate [concat [list [list $source 0 [list [list $bx $by $now]]]] $candidate_pins] {
            lassign $candidate net loads points
            if {$net ne $source && $loads >= $::env(ROS_CLOCK_FANOUT)} continue
            set distance inf
            set arrival 0.0
            foreach point $points {
                lassign $point px py parrival
                set here [expr {(abs($px - $bx) + abs($py - $by)) / double($dbu)}]
                if {$here < $distance} {
                    set distance $here
                    set arrival $parrival
                }
            }
            if {$distance > $reach} continue
            dict for {master_name shift} $shifts {
                set expect [expr {$time + $arrival - $now + $::env(ROS_RETAP_NS_PER_UM) * $distance + $shift}]
                set cost [expr {abs($expect - $target) + $::env(ROS_RETAP_NS_PER_UM) * $distance}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $net $master_name $expect $distance]
                }
            }
        }

        # A move must land within the tolerance less ROS_RETAP_MARGIN, the
        # error of the estimate, or come closer by that margin without
        # clocking the macro later than the tolerance allows.
        lassign $best - net master_name expect distance
        set error_now [expr {abs($time - $target)}]
        set error_new [expr {abs($expect - $target)}]
        if {($net eq $source && $master_name eq [$original getName]) ||
            !($error_new <= $tolerance - $::env(ROS_RETAP_MARGIN) || ($error_new < $error_now - $::env(ROS_RETAP_MARGIN) && $expect <= $target + $tolerance))} {
            puts [format "retap: %-40s lead %6.3f, no better tap" $pin [expr {$capture - $time}]]
            continue
        }

        if {$net ne $source} {
            $input disconnect
            $input connect $net
            foreach {changed step} [list $net 1 $source -1] {
                set index [lsearch -exact -index 0 $candidate_pins $changed]
                if {$index >= 0} {
                    lset candidate_pins $index 1 [expr {[lindex $candidate_pins $index 1] + $step}]
                }
            }
        }
        if {$master_name ne [$original getName]} {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
        }
        incr moved
        puts [format "retap: %-40s lead %6.3f, %s on %s (%.0f um), expected lead %6.3f" \
                  $pin [expr {$capture - $time}] $master_name [$net getName] $distance [expr {$capture - $expect}]]
    }
    puts "retap: $moved of [llength $pins] SRAM clock pins tapped again"
    return $moved
}
