# ==========================================================================
# cts.tcl  Clock tree, early bank clock and hold repair
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# The platform prices clock wire at 51 ohm/um; the tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* ICG* DHL* DLL*}

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------

# The banks are taken off the clock while the register tree is built, or
# the builder balances them on a macro tree of its own.
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
set bank_clock_pins {}
foreach bank $banks {
    foreach name {rclk wclk} {
        set iterm [$bank findITerm $name]
        $iterm disconnect
        lappend bank_clock_pins $iterm
    }
}

clock_tree_synthesis -max_skew 30
set ::clock_tree_built 1

# The lead is built now, so the latency that stood for it is taken off.
foreach iterm $bank_clock_pins {
    unset_clock_latency [get_pins [$iterm getName]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [mean_clock_arrival core_clk slow]
puts [format "register clock latency %.1f ps" $register_latency]

# --------------------------------------------------------------------------
# Bank tree
# --------------------------------------------------------------------------

# The banks are clocked 60 ps ahead of the registers. A branch from the
# clock root has a driver for each pair of banks, in the channel beside
# their clock pins, which lie near the top of the pin edge. The drivers
# hang on a trunk buffer in the middle of the band.
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name x y input output} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Mean of the early and late rising arrival at the slow corner, as the
# port budgets count the registers' latency
proc bank_clock_arrival {pins} {
    set total 0.0
    foreach iterm $pins {
        set pin [get_pins [$iterm getName]]
        with_output_to_variable text { report_arrival -scene slow $pin }
        regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

set root [[$block findBTerm core_clk] getNet]

set groups {}
foreach bank $banks {
    if {[$bank getOrient] ne "MY"} {
        continue
    }
    set box [$bank getBBox]
    set partner ""
    foreach other $banks {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] &&
            ($partner eq "" || [$other_box xMin] < [[$partner getBBox] xMin])} {
            set partner $other
        }
    }
    lappend groups [list $bank $partner]
}
set north_y [tcl::mathfunc::max {*}[lmap bank $banks { [$bank getBBox] yMin }]]
set south_y [tcl::mathfunc::min {*}[lmap bank $banks { [$bank getBBox] yMax }]]
set band_y [expr {($north_y + $south_y) / 2.0 / $dbu}]
set center_x [expr {[[$block getCoreArea] xCenter] / double($dbu)}]

# Every net is named apart from its buffer, because a netlist reader takes
# a cell and a net of one name for a clash.
set trunk_net [new_clock_net bank_clock_trunk_net]
set group_number 0
foreach members $groups {
    set boxes [lmap bank $members { $bank getBBox }]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]] + \
                  [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]) / 2.0 / $dbu}]
    set y [expr {([[lindex $boxes 0] yMax] / double($dbu)) - 2.0}]
    set net [new_clock_net bank_clock_$group_number]
    new_buffer BUFx16f_ASAP7_75t_R bank_clock_driver_$group_number $x $y $trunk_net $net
    foreach bank $members {
        foreach name {rclk wclk} {
            [$bank findITerm $name] connect $net
        }
    }
    incr group_number
}
set trunk [new_buffer BUFx16f_ASAP7_75t_R bank_clock_trunk $center_x $band_y $root $trunk_net]
global_connect

# Delay buffers of about 30 ps go ahead of the bank trunk while the banks
# are more than 15 ps too early, and ahead of the register tree's root
# while they are more than 15 ps too late. The banks' 25 fF clock pins
# make their branch slow, so the register tree is usually the one delayed,
# which moves every register alike and leaves skew and port budgets as
# they were.
set register_loads [lmap iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} { set iterm } else continue
}]
set bank_loads [list [$trunk findITerm A]]
set bank_delays 0
set register_delays 0
while {1} {
    estimate_parasitics -placement
    set register_latency [mean_clock_arrival core_clk slow]
    set bank_latency [bank_clock_arrival $bank_clock_pins]
    set lead [expr {$register_latency - $bank_latency}]
    puts [format "registers %.1f ps, banks %.1f ps, lead %.1f ps" $register_latency $bank_latency $lead]
    if {abs($lead - 60.0) <= 15.0 || $bank_delays + $register_delays >= 12} {
        break
    }
    if {$lead > 60.0} {
        set name bank_clock_delay_$bank_delays
        set loads $bank_loads
        incr bank_delays
    } else {
        set name register_clock_delay_$register_delays
        set loads $register_loads
        incr register_delays
    }
    set net [new_clock_net ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set delay [new_buffer BUFx4_ASAP7_75t_R $name $center_x $band_y $root $net]
    if {$lead > 60.0} {
        set bank_loads [list [$delay findITerm A]]
    } else {
        set register_loads [list [$delay findITerm A]]
    }
    global_connect
}
detailed_placement

# --------------------------------------------------------------------------
# Constraints after the tree
# --------------------------------------------------------------------------

# The SDC is read again for port delays against the tree's mean arrival.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_checks -path_delay max -group_path_count 5 -corner slow
report_checks -path_delay min -group_path_count 5 -corner fast
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]

# Hold buffers in front of the banks
set bank_hold_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr hold_buffers
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr bank_hold_buffers
            break
        }
    }
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def

set figures [open $::env(RESULTS)/cts.figures w]
puts $figures [format "register_latency_ps %.1f" $register_latency]
puts $figures [format "bank_latency_ps %.1f" $bank_latency]
puts $figures "bank_delay_buffers $bank_delays"
puts $figures "register_delay_buffers $register_delays"
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures "hold_buffers $hold_buffers"
puts $figures "bank_hold_buffers $bank_hold_buffers"
close $figures
