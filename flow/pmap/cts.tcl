# ==========================================================================
# cts.tcl  Top clock trunk, H-tree, register trees and hold repair
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/pmap/clock_arrival.tcl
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
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# A net takes its buffer's name with a suffix, because a netlist with a cell
# and a net of one name cannot be read by the sign-off checks.
proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# --------------------------------------------------------------------------
# Floorplan figures
# --------------------------------------------------------------------------

set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
set spine_south [microns [tcl::mathfunc::max {*}[lmap inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] == 0} { $box yMax } else continue
}]]]
set spine_north [microns [tcl::mathfunc::min {*}[lmap inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] > 0} { $box yMin } else continue
}]]]
set spine_y [expr {($spine_south + $spine_north) / 2}]

# Root gate of each slice and the column of its clock pin
set root [[$block findBTerm core_clk] getNet]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set gates $inst [microns [[$iterm getBBox] xCenter]]
        }
    }
}
if {[dict size $gates] != 8} {
    error "expected 8 root gates, found [dict size $gates]"
}
set columns [lsort -real -unique [dict values $gates]]
if {[llength $columns] != 4} {
    error "expected 4 columns of slice clock pins, found [llength $columns]"
}

# --------------------------------------------------------------------------
# Register branch
# --------------------------------------------------------------------------

# Every core clock load moves to a branch of its own, on which the tree
# builder grows the registers' tree. The gates leave it again for the
# H-tree's leaves.
set register_net [new_clock_net clock_registers]
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $register_net
    }
}

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# From the port on the south edge up the middle channel to the centre of
# the spine, in three even steps. The centre is that of the slice clock
# pins, which lie west of each slice's middle.
set port_x [microns [[[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] xCenter]]
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]

set input $root
foreach step {1 2} {
    set output [new_clock_net clock_trunk_$step]
    new_buffer BUFx16f_ASAP7_75t_L clock_trunk_$step $port_x [expr {$step * $spine_y / 3}] $input $output
    set input $output
}
set centre_net [new_clock_net clock_centre]
new_buffer BUFx16f_ASAP7_75t_L clock_centre $centre_x $spine_y $input $centre_net

# --------------------------------------------------------------------------
# H-tree to the root gates
# --------------------------------------------------------------------------

# Two branches from the centre, each to a pair of columns, and in each
# column one buffer on the spine's middle line for the gates of its two
# slices. The enable registers stay beside their gates but on the register
# tree. On the gates' leaf they capture the slice's busy output 350 ps
# earlier than the slice's registers launch it, and missed it by 148 ps at
# SS, while the gating check has that time to spare.
set leaf_nets {}
foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set branch_net [new_clock_net clock_$side]
    new_buffer BUFx12f_ASAP7_75t_L clock_$side [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_y \
        $centre_net $branch_net
    foreach x $pair {
        set column [lsearch $columns $x]
        set leaf_net [new_clock_net clock_column_$column]
        new_buffer BUFx12f_ASAP7_75t_L clock_column_$column $x $spine_y $branch_net $leaf_net
        lappend leaf_nets $leaf_net
        dict for {gate gate_x} $gates {
            if {$gate_x != $x} continue
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $leaf_net
        }
    }
}

set register_root [new_buffer BUFx16f_ASAP7_75t_L clock_registers $centre_x [expr {$spine_y - 2.0}] \
    $centre_net $register_net]
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Register trees
# --------------------------------------------------------------------------

# The gates that synthesis put on register enables each get a tree of their
# own. Driven by the gate alone, 16 to 32 clock pins saw a 215 ps slew.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $gates $inst]} continue
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "[llength $gated_nets] gated register nets"

# The trees behind the gates come first, so that the register trees are
# balanced against the delay behind each gate.
clock_tree_synthesis -clk_nets $gated_nets -max_skew 30
clock_tree_synthesis -clk_nets {clock_registers_net fabric_clk} -max_skew 30
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Balance against the slices
# --------------------------------------------------------------------------

# Top registers that face a slice are clocked at the latency of the
# slice's own registers behind its clock pin, which is the arrival at the
# pin plus the tree delay that the slice's view gives. The whole register
# branch is delayed, so the top's own skew stays as the builder left it.
set facing [facing_register_clock_pins [lmap gate [dict keys $gates] { $gate getName }]]
set slice_clock_pins [get_pins g_slice*/core_clk]
set gate_pins [lmap gate [dict keys $gates] { get_pins [[$gate findITerm CLK] getName] }]
set slice_view [lindex $::env(SLOW_LIBS) end]
set pin_slew [get_property [lindex $slice_clock_pins 0] slew_max]
set slice_latency [slice_tree_latency $slice_view $pin_slew]
puts [format "facing registers %d, slice tree %.1f ps at %.1f ps slew" [llength $facing] $slice_latency $pin_slew]

set delay_buffers 0
set register_loads [list [$register_root findITerm A]]
while {1} {
    estimate_parasitics -placement
    set target [expr {[mean_arrival $slice_clock_pins slow] + $slice_latency}]
    set facing_latency [mean_arrival $facing slow]
    set gap [expr {$target - $facing_latency}]
    puts [format "gates %.1f ps, slice registers %.1f ps, facing top registers %.1f ps, gap %.1f ps" \
        [mean_arrival $gate_pins slow] $target $facing_latency $gap]
    if {$gap <= 15.0 || $delay_buffers >= 16} {
        break
    }
    set name clock_delay_$delay_buffers
    set net [new_clock_net $name]
    foreach iterm $register_loads {
        $iterm disconnect
        $iterm connect $net
    }
    set delay [new_buffer BUFx4_ASAP7_75t_L $name $centre_x [expr {$spine_y - 4.0}] $centre_net $net]
    set register_loads [list [$delay findITerm A]]
    global_connect
    incr delay_buffers
}
detailed_placement

# Repair must leave the hand-built part as it stands.
set_dont_touch [lmap inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} { $inst getName } else continue
}]
set_dont_touch [concat {core_clk clock_trunk_1_net clock_trunk_2_net clock_centre_net clock_west_net clock_east_net} \
    [lmap net $leaf_nets { $net getName }]]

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
file mkdir $::env(REPORTS)
report_clock_skew
report_checks -path_delay max -group_path_count 10 -scene slow -fields {slew cap} -digits 1 \
    > $::env(REPORTS)/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene fast -digits 1 > $::env(REPORTS)/cts_hold.rpt
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_buffers [llength [lmap inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { set inst } else continue
}]]

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def

set figures [open $::env(RESULTS)/cts.figures w]
puts $figures [format "slice_tree_latency_ps %.1f" $slice_latency]
puts $figures [format "slice_register_latency_ps %.1f" $target]
puts $figures [format "facing_register_latency_ps %.1f" $facing_latency]
puts $figures "facing_registers [llength $facing]"
puts $figures "register_delay_buffers $delay_buffers"
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures "hold_buffers $hold_buffers"
close $figures
