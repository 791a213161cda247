# ==========================================================================
# handoff_timing.tcl  Port timing of the hand-off SDC for read-back
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set design [[ord::get_db_block] getName]
source scripts/parasitics.tcl
require_spef_of $::env(HANDOFF_SPEF) $design
read_spef $::env(HANDOFF_SPEF)

# --------------------------------------------------------------------------
# Hand-off constraints
# --------------------------------------------------------------------------

# The plain SDC alone. A line that needs anything else, the sign-off
# helper's procedures among them, stops the session here.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set table [open $::env(HANDOFF_TIMING).new w]
puts $table "# port timing of $::env(HANDOFF_SDC) at $::env(HANDOFF_CORNER), in ps"
if {[info commands at_mean_arrival] eq "" && [info commands mean_clock_arrival] eq ""} {
    puts $table "helper\tabsent"
} else {
    puts $table "helper\tpresent"
}

# --------------------------------------------------------------------------
# Paths as arcs from the block's pins
# --------------------------------------------------------------------------

# Every figure counts from the pins as a Liberty arc does: the clock from its
# arrival at the clock port and the data from its arrival at the data port,
# with the driving cells in front of both left outside. Uncertainty and
# clock reconvergence pessimism are left out, because the models carry
# neither and the chip applies its own.
proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

proc port_pin {port} {
    sta::get_port_pin_error port $port
}

proc slew {pin side transition} {
    get_property $pin slew_${side}_$transition
}

proc clock_port_pin {end} {
    set clock [$end target_clk]
    port_pin [get_ports [get_name $clock]]
}

set group_paths 50
set clock_arrivals {}

# Inputs: setup and hold arcs to each clock
foreach port [all_inputs] {
    if {[get_property $port is_clock]} {
        continue
    }
    set name [get_full_name $port]
    set pin [port_pin $port]
    foreach side {max min} kind {setup hold} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                          -group_path_count $group_paths -endpoint_path_count 1]
            set worst {}
            foreach end $ends {
                if {[$end is_output_delay]} {
                    continue
                }
                if {[$end is_path_delay]} {
                    dict set worst bounded,[$end path_group_name] 1
                    continue
                }
                if {![$end is_check] && ![$end is_gated_clock]} {
                    continue
                }
                # Hold captures on the late clock and setup on the early one
                set clock [get_name [$end target_clk]]
                set clock_side [expr {$kind eq "hold" ? "max" : "min"}]
                set path [$end path]
                set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                set clock_pin [[[$end target_clk_path] start_path] arrival]
                set capture [expr {[$end target_clk_arrival] - [$end target_clk_time] - $clock_pin}]
                dict set clock_arrivals $clock $clock_side $clock_pin
                if {$kind eq "hold"} {
                    set arc [expr {$capture + [$end margin] - $data}]
                } else {
                    set arc [expr {$data + [$end margin] - $capture}]
                }
                if {![dict exists $worst $clock] || $arc > [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $arc [slew $pin $side $transition] \
                                               [slew [clock_port_pin $end] $clock_side rise]]
                }
            }
            dict for {clock figures} $worst {
                if {[string match bounded,* $clock]} {
                    puts $table "bounded\t$name\t$kind\t[string range $clock 8 end]"
                    continue
                }
                lassign $figures arc data_slew clock_slew
                puts $table [format "check\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $kind $clock $transition \
                                 [ps $arc] $data_slew $clock_slew]
            }
        }
    }
}

# Outputs: clock to output, late and early, and combinational paths from
# input ports
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} kind {late early} {
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_to $port -path_delay $side \
                          -group_path_count $group_paths -endpoint_path_count $group_paths]
            set worst {}
            foreach end $ends {
                set path [$end path]
                set start [$path start_path]
                set start_pin [$start pin]
                if {[$start_pin is_top_level_port]} {
                    set key comb,[get_full_name $start_pin]
                    set delay [expr {[$end data_arrival_time] - [$start arrival]}]
                    set input_slew [slew $start_pin $side [expr {[$start edge] eq "^" ? "rise" : "fall"}]]
                } else {
                    set clock [$end startpoint_clock]
                    if {$clock eq "NULL"} {
                        continue
                    }
                    set clock [get_name $clock]
                    if {![dict exists $clock_arrivals $clock $side]} {
                        error "no arrival at the port of $clock, which launches $name"
                    }
                    # The path starts at the launching register, so the clock's
                    # arrival at its port is the one that the input checks found.
                    set key clock,$clock
                    set delay [expr {[$end data_arrival_time] - [dict get $clock_arrivals $clock $side]}]
                    set input_slew [slew [port_pin [get_ports $clock]] $side rise]
                }
                if {[dict exists $worst $key]} {
                    set current [lindex [dict get $worst $key] 0]
                    if {($side eq "max" && $delay <= $current) || ($side eq "min" && $delay >= $current)} {
                        continue
                    }
                }
                dict set worst $key [list $delay $input_slew]
            }
            dict for {key figures} $worst {
                lassign [split $key ,] type source
                lassign $figures delay input_slew
                if {$type eq "comb"} {
                    puts $table [format "combinational\t%s\t%s\t%s\t%s\t%s\t%.3f" $source $name $kind \
                                     $transition [ps $delay] $input_slew]
                } else {
                    puts $table [format "output\t%s\t%s\t%s\t%s\t%s\t%.3f" $name $kind $source $transition \
                                     [ps $delay] $input_slew]
                }
            }
        }
    }
}

close $table
file rename -force $::env(HANDOFF_TIMING).new $::env(HANDOFF_TIMING)
