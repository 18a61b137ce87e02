# -----------------------------------------------------------------------------
# clock_tree.tcl  Clock trunk and fanout-limited tree builder
# -----------------------------------------------------------------------------

# A node of the tree is {x y cap iterm}: the point of its clock input in
# database units, that pin's capacitance in pF and the pin itself.

# =============================================================================
# Library and layout data
# =============================================================================

proc ros_clock_setup {} {
    set block [ord::get_db_block]
    set ::ros_clock_dbu [$block getDbUnitsPerMicron]

    # Clock wire capacitance of the flow's estimate at the slow corner (pF/um)
    set rc [exec cat $::env(PLATFORM_DIR)/setRC.tcl]
    if {![regexp -line {^set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc -> - cap]} {
        error "clock_tree: no clock wire RC in the platform's setRC.tcl"
    }
    set ::ros_clock_wire_cap [expr {$cap * 1.12}]

    # Macro outlines with a clearance of two rows, where no buffer is put
    set clearance [expr {round(7.56 * $::ros_clock_dbu)}]
    set ::ros_clock_keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::ros_clock_keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                                           [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    set core [$block getCoreArea]
    set edge [expr {round(10 * $::ros_clock_dbu)}]
    set ::ros_clock_core [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
                               [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]
    set ::ros_clock_pin_caps [dict create]
}

# Largest input capacitance of a Liberty pin over the loaded corners (pF)
proc ros_clock_pin_cap {master pin} {
    set key $master/$pin
    if {![dict exists $::ros_clock_pin_caps $key]} {
        set cap 0.0
        foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
            set cap [expr {max($cap, [get_property $lib_pin capacitance])}]
        }
        dict set ::ros_clock_pin_caps $key $cap
    }
    return [dict get $::ros_clock_pin_caps $key]
}

proc ros_clock_node {iterm} {
    lassign [$iterm getAvgXY] - x y
    set cap [ros_clock_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    return [list $x $y $cap $iterm]
}

# Point moved into the core and off the macros
proc ros_clock_point {x y} {
    lassign $::ros_clock_core x0 y0 x1 y1
    set x [expr {min(max(round($x), $x0), $x1)}]
    set y [expr {min(max(round($y), $y0), $y1)}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set moved 0
        foreach box $::ros_clock_keepouts {
            lassign $box bx0 by0 bx1 by1
            if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} continue
            set exits [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
                            [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
            set best {}
            foreach exit [lsort -integer -index 0 $exits] {
                lassign $exit - ex ey
                if {$ex >= $x0 && $ex <= $x1 && $ey >= $y0 && $ey <= $y1} {
                    set best $exit
                    break
                }
            }
            lassign $best - x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

# =============================================================================
# Clusters and loads
# =============================================================================

# Recursive bisection on the longer side into groups of at most size nodes,
# with the cut placed so that every group comes out nearly full. A leaf
# group that is too wide is cut at its widest gap along the longer side, so
# that close registers stay together.
proc ros_clock_groups {nodes size leaf} {
    set count [llength $nodes]
    lassign [ros_clock_box $nodes] x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$count <= $size && ($count == 1 || !$leaf || ![ros_clock_wide $nodes])} {
        return [list $nodes]
    }
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $nodes]
    if {$count > $size} {
        set groups [expr {max(2, ($count + $size - 1) / $size)}]
        set split  [expr {round($count * double($groups / 2) / $groups)}]
    } else {
        set split 1
        set gap   -1
        for {set index 1} {$index < $count} {incr index} {
            set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$step > $gap} {
                set gap   $step
                set split $index
            }
        }
    }
    return [concat [ros_clock_groups [lrange $sorted 0 [expr {$split - 1}]] $size $leaf] \
                   [ros_clock_groups [lrange $sorted $split end] $size $leaf]]
}

proc ros_clock_box {nodes} {
    set xs {}
    set ys {}
    foreach node $nodes {
        lappend xs [lindex $node 0]
        lappend ys [lindex $node 1]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A leaf is too wide when the half perimeter of its box is over
# ROS_CLOCK_LEAF_SPAN (um).
proc ros_clock_wide {nodes} {
    lassign [ros_clock_box $nodes] x0 y0 x1 y1
    return [expr {($x1 - $x0 + $y1 - $y0) / double($::ros_clock_dbu) > $::env(ROS_CLOCK_LEAF_SPAN)}]
}

# Leaves left part-full by the cuts are joined, closest pair first, while
# the joined leaf holds at most size nodes and is not too wide.
proc ros_clock_merge {groups size} {
    while 1 {
        set best {}
        set count [llength $groups]
        for {set i 0} {$i < $count} {incr i} {
            set first [lindex $groups $i]
            if {[llength $first] >= $size} continue
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set second [lindex $groups $j]
                if {[llength $first] + [llength $second] > $size} continue
                set joined [concat $first $second]
                lassign [ros_clock_box $joined] x0 y0 x1 y1
                set extent [expr {$x1 - $x0 + $y1 - $y0}]
                if {[llength $best] && $extent >= [lindex $best 0]} continue
                if {[ros_clock_wide $joined]} continue
                set best [list $extent $i $j]
            }
        }
        if {![llength $best]} {
            return $groups
        }
        lassign $best - i j
        set joined [concat [lindex $groups $i] [lindex $groups $j]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
    }
}

proc ros_clock_centroid {nodes} {
    set sx 0.0
    set sy 0.0
    foreach node $nodes {
        set sx [expr {$sx + [lindex $node 0]}]
        set sy [expr {$sy + [lindex $node 1]}]
    }
    return [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

# Pin load plus a Steiner estimate of the wire: the bounding box's half
# perimeter, raised by 6.5% for each pin beyond three.
proc ros_clock_load {x y nodes} {
    set x0 $x
    set x1 $x
    set y0 $y
    set y1 $y
    set cap 0.0
    foreach node $nodes {
        lassign $node nx ny ncap
        set x0  [expr {min($x0, $nx)}]
        set x1  [expr {max($x1, $nx)}]
        set y0  [expr {min($y0, $ny)}]
        set y1  [expr {max($y1, $ny)}]
        set cap [expr {$cap + $ncap}]
    }
    set pins  [expr {[llength $nodes] + 1}]
    set wire  [expr {($x1 - $x0 + $y1 - $y0) / double($::ros_clock_dbu) * max(1.0, 1.0 + 0.065 * ($pins - 3))}]
    return [expr {$cap + $wire * $::ros_clock_wire_cap}]
}

# Smallest buffer of the list whose drive carries the load, at
# ROS_CLOCK_DRIVE_FF for each unit of drive 2
proc ros_clock_master {load masters} {
    foreach master $masters {
        regexp {_(\d+)$} $master -> drive
        if {$load <= $::env(ROS_CLOCK_DRIVE_FF) * 1e-3 * $drive / 2.0} {
            return $master
        }
    }
    return [lindex $masters end]
}

# =============================================================================
# Tree levels
# =============================================================================

# One level: a buffer at the centroid of each group of nodes, which drives
# them. Returns the new buffers' inputs as the nodes of the next level.
proc ros_clock_level {name nodes masters {spare 0}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set index 0
    set result {}
    set leaf   [expr {$masters eq $::env(ROS_CLOCK_LEAF_BUFFERS)}]
    set size   [expr {$::env(ROS_CLOCK_FANOUT) - $spare}]
    set groups [ros_clock_groups $nodes $size $leaf]
    if {$leaf} {
        set groups [ros_clock_merge $groups $size]
    }
    foreach group $groups {
        lassign [ros_clock_point {*}[ros_clock_centroid $group]] x y
        set master_name [ros_clock_master [ros_clock_load $x $y $group] $masters]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master clkbuf_${name}_$index]
        set net  [odb::dbNet_create $block clknet_${name}_$index]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        foreach node $group {
            set iterm [lindex $node 3]
            $iterm disconnect
            $iterm connect $net
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend result [list $x $y [ros_clock_pin_cap $master_name A] [$inst findITerm A]]
        incr index
    }
    return $result
}

proc ros_clock_masters {level} {
    if {$level == 0} {
        return $::env(ROS_CLOCK_LEAF_BUFFERS)
    }
    return $::env(ROS_CLOCK_TREE_BUFFERS)
}

# A clock gate is a sink of the clock whose own output carries a clock on
# to register clock pins.
proc ros_clock_gate_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK" && [$load getIoType] eq "INPUT"} {
                return $iterm
            }
        }
    }
    return {}
}

# Tap buffer of one SRAM clock pin, just outside the halo on the macro edge
# nearest the pin
proc ros_clock_macro_tap {macro_name pin_name} {
    set block  [ord::get_db_block]
    set macro  [$block findInst $macro_name]
    set iterm  [$macro findITerm $pin_name]
    set master [[ord::get_db] findMaster $::env(ROS_CLOCK_TAP_BUFFER)]
    lassign [$iterm getAvgXY] - x y
    set box   [$macro getBBox]
    set step  [expr {round(($::env(ROS_MACRO_HALO) + 3) * $::ros_clock_dbu)}]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - bx by

    set index  [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] macro_clkbuf_*]]
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
    set net    [odb::dbNet_create $block macro_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    return $buffer
}

# =============================================================================
# Gated subtrees
# =============================================================================

# The gate is placed at the centroid of its registers, and its subtree is
# built up until the gate itself can drive the top of it. Returns the gate's
# level, the number of cells from its clock input to a register.
proc ros_clock_gate_tree {name gate} {
    set output [ros_clock_gate_output $gate]
    set net    [$output getNet]
    set nodes  {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend nodes [ros_clock_node $iterm]
        }
    }

    set master [$gate getMaster]
    lassign [ros_clock_point {*}[ros_clock_centroid $nodes]] x y
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED

    # A small group is driven straight from the gate, up to the load that
    # keeps the gate's output within the clock slew limit at typical.
    set gate_load [expr {$::env(ROS_CLOCK_GATE_LOAD_FF) * 1e-3}]
    if {[llength $nodes] <= $::env(ROS_CLOCK_GATE_DIRECT)} {
        set gate_load [expr {$::env(ROS_CLOCK_GATE_DIRECT_FF) * 1e-3}]
    }
    set level 0
    while {[llength $nodes] > $::env(ROS_CLOCK_FANOUT) || \
           ([llength $nodes] > 1 && [ros_clock_load $x $y $nodes] > $gate_load)} {
        set nodes [ros_clock_level ${name}_l[expr {$level + 1}] $nodes [ros_clock_masters $level]]
        incr level
    }
    # The gate then moves to the centroid of the nodes that it drives. A
    # single top buffer passes the load test wherever it lies, and one left
    # 280 um from the gate gave 0.84 ns of slew at its input.
    if {$level > 0} {
        foreach node $nodes {
            [lindex $node 3] connect $net
        }
        lassign [ros_clock_point {*}[ros_clock_centroid $nodes]] x y
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    }
    return [expr {$level + 1}]
}

# =============================================================================
# Trunk
# =============================================================================

# Trunk buffers along an L-shaped path from the port, first along x and then
# along y, to the root buffer. Returns the buffers and nets it made.
proc ros_clock_trunk_build {clock port_net root segments} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ROS_CLOCK_TRUNK_BUFFER)]
    set bterm  [lindex [$port_net getBTerms] 0]
    set box    [[lindex [$bterm getBPins] 0] getBBox]
    lassign [ros_clock_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] px py
    lassign [[$root findITerm A] getAvgXY] - rx ry
    set run_x  [expr {abs($rx - $px)}]
    set length [expr {$run_x + abs($ry - $py)}]

    set made {}
    set driven $port_net
    for {set index 0} {$index < $segments} {incr index} {
        set along [expr {$length * double($index) / $segments}]
        if {$along <= $run_x} {
            set x [expr {$px + ($rx >= $px ? 1 : -1) * $along}]
            set y $py
        } else {
            set x $rx
            set y [expr {$py + ($ry >= $py ? 1 : -1) * ($along - $run_x)}]
        }
        lassign [ros_clock_point $x $y] x y
        set inst [odb::dbInst_create $block $master clkbuf_${clock}_trunk_$index]
        [$inst findITerm A] connect $driven
        set driven [odb::dbNet_create $block clknet_${clock}_trunk_$index]
        $driven setSigType CLOCK
        [$inst findITerm X] connect $driven
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend made $inst $driven
    }
    [$root findITerm A] connect $driven
    return [list $made [expr {$length / double($::ros_clock_dbu)}]]
}

proc ros_clock_trunk_remove {made root} {
    [$root findITerm A] disconnect
    set driver_input [[lindex $made 0] findITerm A]
    set port_net [$driver_input getNet]
    foreach {inst net} $made {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    return $port_net
}

# Wire RC of the trunk's layer at the non-default width, at the slow corner:
# the resistance falls with the width, and the plate part of the
# capacitance grows with it.
proc ros_clock_trunk_rc {} {
    set layer_name $::env(ROS_CLOCK_TRUNK_LAYER)
    set rc [exec cat $::env(PLATFORM_DIR)/setRC.tcl]
    if {![regexp -line "^set_layer_rc\\s+-layer\\s+$layer_name\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" $rc -> res cap]} {
        error "clock_tree: no RC for $layer_name in the platform's setRC.tcl"
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($::ros_clock_dbu)}]
    set scale $::env(ROS_CLOCK_NDR_SCALE)
    set plate [$layer getCapacitance]
    return [list [expr {$res / $scale}] [expr {($cap + $plate * $width * ($scale - 1)) * 1.12}]]
}

# The trunk starts as one span from the port buffer to the root and gains a
# repeater while the slew at any trunk or root input, estimated on the
# trunk's layer at the slow corner, is over the target.
proc ros_clock_trunk {clock port_net root} {
    # The estimator may take the trunk for a signal net while the tree is
    # new, so both kinds get the trunk's RC for this measurement. The slew
    # read back is the worst over the corners, so the fast corner gets the
    # same wire, on which it is the faster one.
    lassign [ros_clock_trunk_rc] res cap
    foreach corner [sta::scenes] {
        set_wire_rc -clock -corner $corner -resistance $res -capacitance $cap
        set_wire_rc -signal -corner $corner -resistance $res -capacitance $cap
    }

    # An ideal clock carries no slew along its network
    set_propagated_clock [all_clocks]
    set target $::env(ROS_CLOCK_TRUNK_SLEW)
    for {set segments 1} {$segments <= 8} {incr segments} {
        lassign [ros_clock_trunk_build $clock $port_net $root $segments] made length
        estimate_parasitics -placement
        set inputs {}
        foreach {inst net} [lrange $made 2 end] {
            lappend inputs [$inst getName]/A
        }
        lappend inputs [$root getName]/A
        set worst 0.0
        foreach pin $inputs {
            foreach side {slew_max_rise slew_max_fall} {
                set worst [expr {max($worst, [get_property [get_pins $pin] $side])}]
            }
        }
        puts [format "clock_tree: %s trunk %.0f um in %d spans of %.0f um, worst input slew %.3f ns (slow, target %.3f)" \
                  $clock $length $segments [expr {$length / $segments}] $worst $target]
        if {$worst <= $target} break
        set port_net [ros_clock_trunk_remove $made $root]
    }
    source $::env(LAYER_PARASITICS_FILE)

    foreach {inst net} $made {
        assign_ndr -ndr ros_clock_trunk -net [$net getName]
    }
    return $made
}

# =============================================================================
# Whole tree of one clock
# =============================================================================

proc ros_clock_tree {clock} {
    set block [ord::get_db_block]
    set port_net [$block findNet $clock]
    set fanout $::env(ROS_CLOCK_FANOUT)

    # Sinks by kind
    set registers {}
    set gates {}
    set points {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[llength [ros_clock_gate_output $inst]]} {
            lappend gates $iterm
            foreach load [[[ros_clock_gate_output $inst] getNet] getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lappend points [ros_clock_node $load]
                }
            }
        } else {
            lappend registers [ros_clock_node $iterm]
            lappend points [lindex $registers end]
        }
    }
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }

    # Gated subtrees, each joining ROS_CLOCK_GATE_DROP levels below its own
    set pending {}
    set index 0
    foreach iterm $gates {
        set gate  [$iterm getInst]
        set level [ros_clock_gate_tree ${clock}_g$index $gate]
        lappend pending [list [expr {max(0, $level - $::env(ROS_CLOCK_GATE_DROP))}] [ros_clock_node $iterm]]
        puts [format "clock_tree: %s gate %s level %d" $clock [$gate getName] $level]
        incr index
    }

    # SRAM clock taps join the ungated tree beside the leaf buffers, so that
    # every macro gets a branch of its own next to it (cts_post.tcl trims
    # each lead).
    if {$clock eq "clk_core"} {
        foreach entry $::ros_macro_clock_pins {
            set tap [ros_clock_macro_tap {*}$entry]
            lappend pending [list $::env(ROS_CLOCK_TAP_LEVEL) [ros_clock_node [$tap findITerm A]]]
        }
    }

    # Ungated tree, with each gate joining at its own level
    set nodes $registers
    set level 0
    while 1 {
        set waiting {}
        foreach entry $pending {
            lassign $entry gate_level node
            if {$gate_level == $level} {
                lappend nodes $node
            } else {
                lappend waiting $entry
            }
        }
        set pending $waiting
        if {[llength $nodes] <= $fanout && ![llength $pending]} break
        if {[llength $nodes]} {
            set spare [expr {$level > 0 ? $::env(ROS_CLOCK_SPARE) : 0}]
            set nodes [ros_clock_level ${clock}_l[expr {$level + 1}] $nodes [ros_clock_masters $level] $spare]
        }
        incr level
    }

    # Root at the centroid of every sink
    set master [[ord::get_db] findMaster $::env(ROS_CLOCK_TRUNK_BUFFER)]
    lassign [ros_clock_point {*}[ros_clock_centroid $points]] x y
    set root [odb::dbInst_create $block $master clkbuf_${clock}_root]
    set root_net [odb::dbNet_create $block clknet_${clock}_root]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    foreach node $nodes {
        [lindex $node 3] connect $root_net
    }
    $root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $root setPlacementStatus PLACED
    puts [format "clock_tree: %s root at (%.1f, %.1f) um drives %d nodes, %d levels below it" \
              $clock [expr {$x / double($::ros_clock_dbu)}] [expr {$y / double($::ros_clock_dbu)}] [llength $nodes] $level]

    ros_clock_trunk $clock $port_net $root
}
