# -----------------------------------------------------------------------------
# views_model_sdc.tcl  Functional constraints for the timing model
# -----------------------------------------------------------------------------

# The model counts the delay of a clock port's driving cell into every arc,
# so the driving cells on the clock ports are left out of the written
# functional constraints. The model is timed with on-chip variation, as in
# sign-off.
proc read_model_sdc {views corner target} {
    set sdc [open $views/ros_func_$corner.sdc r]
    set text [read $sdc]
    close $sdc
    set clock_ports {}
    foreach {line port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $text] {
        lappend clock_ports $port
    }
    if {![llength $clock_ports]} { error "no clock port in ros_func_$corner.sdc" }

    set out [open $target w]
    set dropped 0
    foreach line [split $text \n] {
        if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
            incr dropped
            continue
        }
        puts $out $line
    }
    close $out
    if {$dropped != [llength $clock_ports]} { error "driving cell dropped on $dropped of [llength $clock_ports] clock ports" }
    puts "model constraints: driving cell dropped on the clock ports $clock_ports"

    read_sdc $target
    set_operating_conditions -analysis_type on_chip_variation
}
