# ==========================================================================
# clock_arrival.tcl  Clock arrivals and the slice's internal latency
# ==========================================================================

# Mean of the early and late rising arrival of the core clock at the given
# pins, in ps, at one corner
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner $pin }
        if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no core clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    expr {$total / [llength $pins]}
}

# Latest and earliest arrival over the given pins, in ps, at one corner
proc arrival_range {pins corner} {
    set earliest inf
    set latest -inf
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner $pin }
        regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    list $earliest $latest
}

# Clock tree delay inside the slice from its clock pin to its registers, as
# the view's max_clock_tree_path arc gives it for a rising edge, at the
# input slew in ps. The min_clock_tree_path arc belongs to the bank clock,
# which the slice builds early.
proc slice_tree_latency {view slew} {
    set text [read [set channel [open $view]]]
    close $channel
    set clock_pin [string first {pin("core_clk")} $text]
    set arc [string first {max_clock_tree_path} $text $clock_pin]
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

# Clock pins of the top registers that launch into a slice or capture from
# one, apart from the instances named in skip. Names are compared without
# the escapes that the database keeps and the timer drops.
proc facing_register_clock_pins {skip} {
    set slices [get_cells g_slice*]
    set inputs [get_pins -of_objects $slices -filter "direction == input"]
    set outputs [get_pins -of_objects $slices -filter "direction == output"]
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![catch {get_property $pin lib_pin_name} name] && $name eq "CLK"} {
            dict set registers [string map {\\ {}} [get_full_name [$pin instance]]] $pin
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[catch {get_property $pin lib_pin_name} name] || $name ni {D SI}} continue
        set instance [$pin instance]
        foreach clock_pin [get_pins -of_objects $instance] {
            if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
                dict set registers [string map {\\ {}} [get_full_name $instance]] $clock_pin
            }
        }
    }
    dict values [dict remove $registers {*}[lmap name $skip { string map {\\ {}} $name }]]
}
