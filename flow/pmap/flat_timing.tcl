# ==========================================================================
# flat_timing.tcl  Timing of both levels' final netlists, flat
# ==========================================================================

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name flat_${mode}_$corner
set started [clock milliseconds]

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

foreach variable {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC} {
    if {![file readable $::env($variable)]} {
        error "$variable: no file $::env($variable)"
    }
}

# The port delays must be the plain ones of the hand-off, so an SDC that
# still computes them through a sourced helper is refused.
set channel [open $::env(FLAT_SDC)]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $sdc_text]} {
    error "$::env(FLAT_SDC) sources another file, and flat timing takes the plain hand-off SDC"
}

source scripts/parasitics.tcl
require_spef_of $::env(FLAT_TOP_SPEF) pmap
require_spef_of $::env(FLAT_SLICE_SPEF) pmap_slice

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Linked from Liberty alone, so that the slices stay instances of the
# hierarchy for read_spef -path, and every cell of both netlists must be
# found in it.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes pmap]} {
    error "cells of the netlists missing from the libraries"
}

set slices [get_cells -filter "ref_name == pmap_slice" *]
if {[llength $slices] != 8} {
    error "[llength $slices] slices in $::env(FLAT_TOP_NETLIST), not 8"
}

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $::slices {
        read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The hand-off SDC of this mode and corner, whose port delays count from
# the clock's edge at its port. The parasitics are read after it, because
# a port load set after them is timed wrongly until then.
read_sdc $::env(FLAT_SDC)

# The top's SDC knows no register file. The slices' own SDC gives its
# typical-only view 10%, and the same derate is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
read_parasitics

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

# Drivers without parasitics, counted apart for the top and the slices
lassign [unannotated_drivers] loaded unloaded
set unannotated_top {}
set unannotated_slice {}
foreach pin $loaded {
    if {[string match g_slice* $pin]} {
        lappend unannotated_slice $pin
    } else {
        lappend unannotated_top $pin
    }
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

file mkdir $::env(FLAT_REPORTS)
set reports $::env(FLAT_REPORTS)/$name

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > ${reports}_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} \
    -digits 1 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > ${reports}_hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > ${reports}_hold.rpt

# Port paths, with the clock network of both ends expanded
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set port_paths [list input "from the inputs" [list -from $inputs] \
                     output "to the outputs" [list -to $outputs]]
set channel [open ${reports}_ports.rpt w]
foreach {direction label selection} $port_paths {
    foreach {delay check} {max setup min hold} {
        with_output_to_variable text {
            report_checks -path_delay $delay {*}$selection -group_path_count 3 -endpoint_path_count 1 \
                -sort_by_slack -format full_clock_expanded -fields {slew cap input_pins} -digits 1
        }
        puts $channel "Paths $label, $check"
        puts $channel $text
    }
}
close $channel

set channel [open ${reports}_unannotated.rpt w]
foreach {label pins} [list "Top, loaded" $unannotated_top "Slices, loaded" $unannotated_slice \
        "Without load" $unloaded] {
    puts $channel "$label: [llength $pins]"
    foreach pin $pins {
        puts $channel "    $pin"
    }
}
close $channel

# Register paths across the slice edge, into the slices and out of them
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
set registers [all_registers]
set top_registers {}
set slice_registers {}
foreach register $registers {
    if {[string match g_slice* [get_full_name $register]]} {
        lappend slice_registers $register
    } else {
        lappend top_registers $register
    }
}
set crossings [list \
    into "into the slices" [list -from $top_registers -through $slice_inputs -to $slice_registers] \
    out_of "out of the slices" [list -from $slice_registers -through $slice_outputs -to $top_registers]]

# Worst path of those that the options select, and its slack in ps
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "no $delay path for $args"
    }
    lindex $paths 0
}

proc path_slack {delay args} {
    sta::time_sta_ui [[worst_path $delay {*}$args] slack]
}

set boundary [open ${reports}_boundary.rpt w]
foreach {direction label selection} $crossings {
    foreach {delay check} {max setup min hold} {
        with_output_to_variable text {
            report_checks -path_delay $delay {*}$selection \
                -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {slew cap} -digits 1
        }
        puts $boundary "Paths $label, $check"
        puts $boundary $text
    }
}
close $boundary

# --------------------------------------------------------------------------
# Clock balance across the slice edge
# --------------------------------------------------------------------------

# The top registers that face a slice and the slices' own port registers,
# found through the functional slice ports. The top's clock tree aims the
# first at the second through the slice view, and here both are measured.
set functional_inputs [lmap pin $slice_inputs {
    if {[get_property $pin lib_pin_name] in {core_clk scan_en scan_mode} ||
        [string match scan_in* [get_property $pin lib_pin_name]]} continue
    set pin
}]
set functional_outputs [lmap pin $slice_outputs {
    if {[string match scan_out* [get_property $pin lib_pin_name]]} continue
    set pin
}]

# Clock pins of the registers of the given data or clock pins, inside the
# slices or outside them
proc register_clock_pins {pins inside} {
    set found {}
    foreach pin $pins {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] ne "internal"} {
            set instance [$pin instance]
            if {$instance eq "" || [string match g_slice* [get_full_name $instance]] != $inside} continue
            foreach clock_pin [get_pins -quiet -of_objects $instance -filter "is_clock"] {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    dict values $found
}

set top_facing [register_clock_pins [concat \
    [get_fanin -to $functional_inputs -startpoints_only] \
    [get_fanout -from $functional_outputs -endpoints_only]] 0]
set slice_facing [register_clock_pins [concat \
    [get_fanout -from $functional_inputs -endpoints_only] \
    [get_fanin -to $functional_outputs -startpoints_only]] 1]

# Mean of the early and late rising arrival of the core clock, in ps
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival $pin }
        if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no core clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    expr {$total / [llength $pins]}
}

set top_facing_latency [mean_arrival $top_facing]
set slice_facing_latency [mean_arrival $slice_facing]

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set figures [open $::env(FLAT_FIGURES) w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $figures "setup_failing_ends [sta::endpoint_violation_count max]"
puts $figures "hold_failing_ends [sta::endpoint_violation_count min]"
foreach {direction label selection} $crossings {
    foreach {delay check} {max setup min hold} {
        puts $figures [format "${direction}_slices_${check}_wns_ps %.1f" [path_slack $delay {*}$selection]]
    }
}
foreach {delay check} {max setup min hold} {
    puts $figures [format "register_${check}_wns_ps %.1f" [path_slack $delay -from $registers -to $registers]]
}

# Port paths, each with the port of its worst path
set port_slack {}
set port_name {}
foreach {direction label selection} $port_paths {
    foreach {delay check} {max setup min hold} {
        set path [worst_path $delay {*}$selection]
        set slack [sta::time_sta_ui [$path slack]]
        if {$direction eq "input"} {
            set port [get_full_name [get_property $path startpoint]]
        } else {
            set port [get_full_name [get_property $path endpoint]]
        }
        dict set port_slack "$direction $check" $slack
        dict set port_name "$direction $check" $port
        puts $figures [format "${direction}_${check}_wns_ps %.1f" $slack]
        puts $figures "${direction}_${check}_worst_port $port"
    }
}

# By the level of the path's end
foreach {level ends} [list top [concat $top_registers [all_outputs]] slice $slice_registers] {
    foreach {delay check} {max setup min hold} {
        puts $figures [format "${level}_end_${check}_wns_ps %.1f" [path_slack $delay -to $ends]]
    }
}
puts $figures "top_facing_registers [llength $top_facing]"
puts $figures "slice_port_registers [llength $slice_facing]"
puts $figures [format "top_facing_latency_ps %.1f" $top_facing_latency]
puts $figures [format "slice_port_latency_ps %.1f" $slice_facing_latency]
puts $figures [format "facing_balance_ps %.1f" [expr {$top_facing_latency - $slice_facing_latency}]]
puts $figures "unannotated_top_drivers [llength $unannotated_top]"
puts $figures "unannotated_slice_drivers [llength $unannotated_slice]"
puts $figures "unloaded_drivers [llength $unloaded]"
puts $figures [format "run_s %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $figures

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

# Register paths, across the slice edge and within each level, and the
# port paths against the hand-off delays. Any other negative slack is
# reported as the whole design's.
set register_setup [path_slack max -from $registers -to $registers]
set register_hold [path_slack min -from $registers -to $registers]
set faults {}
if {$register_setup < 0} {
    lappend faults [format "register setup %.1f ps" $register_setup]
}
if {$register_hold < 0} {
    lappend faults [format "register hold %.1f ps" $register_hold]
}
dict for {kind slack} $port_slack {
    if {$slack < 0} {
        lappend faults [format "%s %.1f ps at %s" $kind $slack [dict get $port_name $kind]]
    }
}
if {![llength $faults]} {
    foreach {delay check} {max setup min hold} {
        set slack [sta::worst_slack -$delay]
        if {$slack < 0} {
            lappend faults [format "%s %.1f ps" $check $slack]
        }
    }
}
set unannotated [expr {[llength $unannotated_top] + [llength $unannotated_slice]}]
if {$unannotated > 0} {
    lappend faults "$unannotated loaded drivers without parasitics"
}
if {[llength $faults]} {
    puts "FAIL $name: [join $faults {, }]"
    exit 1
}
puts [format "PASS %s: register setup %+.1f ps, hold %+.1f ps, input setup %+.1f ps, hold %+.1f ps,\
 output setup %+.1f ps, hold %+.1f ps" $name $register_setup $register_hold \
    {*}[dict values $port_slack]]
