# ==========================================================================
# parasitics.tcl  SPEF level and annotation checks
# ==========================================================================

# Stops unless the SPEF header names the given design
proc require_spef_of {file design} {
    if {![file readable $file]} {
        error "no SPEF $file"
    }
    set channel [open $file]
    set found ""
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> found]} {
            break
        }
    }
    close $channel
    if {$found ne $design} {
        error "$file holds the SPEF of $found instead of $design"
    }
}

# Driver pins without parasitics, as {loaded unloaded}. An output with no
# load (a spare adder output, a buffer left without its net) has no net in
# the SPEF and times nothing, so it is kept apart.
proc unannotated_drivers {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set loaded {}
    set unloaded {}
    foreach line [split $annotation \n] {
        set text [string trim $line]
        if {$text eq "" || [string match "Found *" $text] || [string match "*:" $text]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $text]]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            lappend unloaded $text
        } else {
            lappend loaded $text
        }
    }
    list $loaded $unloaded
}
