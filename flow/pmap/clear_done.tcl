# ==========================================================================
# clear_done.tcl  CLEAR_DONE interrupt wired from spare cells
# ==========================================================================

# Metal-only change on the routed top: spare cells near the register file
# are taken off their tie nets and wired to existing nets, which are found
# by function (eco_nets.py). No cell is added, removed, moved or resized.

set start_time [clock seconds]

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(CHANGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CHANGE_NETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Cells and nets before the change
# --------------------------------------------------------------------------

proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set old_nets [$net getName] [net_pins $net]
    }
}

# --------------------------------------------------------------------------
# Spare groups by distance
# --------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
    }
}
set group_centers [dict create]
dict for {number cells} $groups {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    dict set group_centers $number [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc groups_by_distance {point} {
    set ranked [lmap {number place} $::group_centers { list $number [distance $place $point] }]
    lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }
}

set irq_register [$block findInst $::eco_irq_register]
set hrdata_buffer [$block findInst $::eco_hrdata1_buffer]
if {$irq_register eq "NULL" || $hrdata_buffer eq "NULL"} {
    error "irq register or ahb_hrdata\[1\] buffer not found"
}
set core_groups [groups_by_distance [center $irq_register]]
set read_groups [groups_by_distance [center $hrdata_buffer]]

# The first free spare of a kind (inv, buf, nand, nor, aoi, oai, mux,
# flop) in the first group of the list that has one
set used {}
proc take {kind group_list} {
    foreach number $group_list {
        foreach inst [dict get $::groups $number] {
            if {[regexp "^spare_g${number}_${kind}_\\d+$" [$inst getName]] && $inst ni $::used} {
                lappend ::used $inst
                return $inst
            }
        }
    }
    error "no spare $kind left"
}

# --------------------------------------------------------------------------
# Existing nets by function
# --------------------------------------------------------------------------

# Metal levels of a net's wire
proc wire_levels {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set levels {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
            lappend levels [$layer getRoutingLevel]
        }
    }
    lsort -integer -unique $levels
}

# Of the candidates equal in function, the one whose wire rises least
# above the change's layers (a net that gains a pin is routed anew, and
# each layer that its old wire leaves costs a mask), then the one whose
# driver lies nearest the given group, with fewer loads
proc existing {function number} {
    set place [dict get $::group_centers $number]
    set best ""
    set best_cost 0
    foreach name [dict get $::eco_candidates $function] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set above [expr {max(0, [lindex [wire_levels $net] end] - $::change_level)}]
        set cost [expr {1.0e9 * $above + [distance [center $driver] $place] + 2000.0 * [llength [$net getITerms]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no net for $function"
    }
    puts "net $function: [$best getName]"
    return $best
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# Moves pins to nets: a list of cell, pin and net
proc wire {inst connections} {
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect $net
    }
}

set change_level [[[ord::get_db_tech] findLayer $::env(CHANGE_TOP_LAYER)] getRoutingLevel]
set group_core [lindex $core_groups 0]
set group_next [lindex $core_groups 1]
puts "spare groups: core $group_core and $group_next, read path [lindex $read_groups 0]"

set clear_busy_n [existing clear_busy_n $group_core]
set reset_n      [existing reset_n $group_core]
set reset        [existing reset $group_core]
set write_enable [existing write_enable $group_core]
set decode_status [existing decode_irq_status $group_core]
set decode_enable [existing decode_irq_enable $group_core]
set hwdata1      [existing hwdata1 $group_core]
set load_enable   [existing load_irq_enable $group_next]
set load_enable_n [existing load_irq_enable_n $group_next]
set irq_status   [existing irq_status $group_next]
set irq_enable   [existing irq_enable $group_next]

# --------------------------------------------------------------------------
# Fabric clock leaf
# --------------------------------------------------------------------------

# The spare flops join the irq register's leaf of the free fabric tree, so
# that the new registers and irq are clocked alike.
set fabric_leaf [[$irq_register findITerm CLK] getNet]
if {![string match clknet_leaf_*_fabric_clk [$fabric_leaf getName]]} {
    error "irq register is not on a leaf of the fabric tree: [$fabric_leaf getName]"
}
puts "clock leaf [$fabric_leaf getName], wire on levels [wire_levels $fabric_leaf]"

# --------------------------------------------------------------------------
# The change
# --------------------------------------------------------------------------

# The change's nets are guided onto the lowest layers that carry them; the
# global router takes its layers when the incremental route starts. The
# detailed router keeps the design's layer range, because with a lower top
# layer it routes again every net that has wire above it.
set top_layer $::env(CHANGE_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -start_incremental

# Register busy_last: D = reset_n & clear_busy, QN = !clear_busy_last
set busy_last_flop [take flop $group_core]
set clear_busy     [new_net u_regs.clear_busy]
set busy_last_d    [new_net u_regs.clear_busy_last_d]
set busy_last_n    [new_net u_regs.clear_busy_last_n]
wire [take inv $group_core] [list A $clear_busy_n Y $clear_busy]
wire [take nor $group_core] [list A $reset B $clear_busy_n Y $busy_last_d]
wire $busy_last_flop [list CLK $fabric_leaf D $busy_last_d QN $busy_last_n]

# Fall of CLEAR_BUSY
set clear_fall [new_net u_regs.clear_fall]
wire [take nor $group_core] [list A $busy_last_n B $clear_busy Y $clear_fall]

# Register clear_done: D = !(reset_n & (fall | clear_done & !(W1C of bit 1))), QN = clear_done
set done_flop    [take flop $group_core]
set clear_done   [new_net u_regs.clear_done]
set status_write_n [new_net u_regs.irq_status_write_n]
set hwdata1_n    [new_net u_regs.hwdata1_n]
set done_hold    [new_net u_regs.clear_done_hold]
set done_d       [new_net u_regs.clear_done_d]
wire [take nand $group_core] [list A $write_enable B $decode_status Y $status_write_n]
wire [take inv $group_core] [list A $hwdata1 Y $hwdata1_n]
wire [take mux $group_core] [list A1 $clear_done A2 $status_write_n B1 $clear_done B2 $hwdata1_n Y $done_hold]
wire [take oai $group_core] [list A1 $clear_fall A2 $done_hold B1 $reset_n B2 $reset_n Y $done_d]
wire $done_flop [list CLK $fabric_leaf D $done_d QN $clear_done]

# Register clear_done_enable: D = !(load ? reset_n & hwdata[1] : enable), QN = enable
set enable_flop [take flop [list $group_next]]
set enable      [new_net u_regs.clear_done_enable]
set enable_data [new_net u_regs.clear_done_enable_data]
set enable_d    [new_net u_regs.clear_done_enable_d]
wire [take nor [list $group_next]] [list A $reset B $hwdata1_n Y $enable_data]
wire [take aoi [list $group_next]] [list A1 $load_enable A2 $enable_data B1 $load_enable_n B2 $enable Y $enable_d]
wire $enable_flop [list CLK $fabric_leaf D $enable_d QN $enable]

# irq: the AND gate ahead of the irq register takes both sources in
# place of PLOT_OVERFLOW's alone, and keeps its reset input.
set irq_any [new_net u_regs.irq_any]
wire [take mux [list $group_next]] [list A1 $irq_status A2 $irq_enable B1 $clear_done B2 $enable Y $irq_any]
set irq_gate [[lindex [lmap iterm [[$block findNet $::eco_irq_d] getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
set moved 0
foreach iterm [$irq_gate getITerms] {
    if {[$iterm getNet] in [list $irq_status $irq_enable]} {
        wire $irq_gate [list [[$iterm getMTerm] getName] $irq_any]
        incr moved
    }
}
if {$moved != 2} {
    error "irq gate [$irq_gate getName]: $moved inputs on irq_status and irq_enable, not 2"
}

# Read data bit 1: the first buffer on its way to the port takes
# hrdata1 | IRQ_STATUS/IRQ_ENABLE bit 1, a NAND of the inverted terms.
set hrdata1_old [[$hrdata_buffer findITerm A] getNet]
set extra_n     [new_net u_regs.hrdata1_irq_n]
set old_n       [new_net u_regs.hrdata1_n]
set hrdata1_new [new_net u_regs.hrdata1]
wire [take aoi [list $group_core]] [list A1 $decode_status A2 $clear_done B1 $decode_enable B2 $enable Y $extra_n]
wire [take inv $read_groups] [list A $hrdata1_old Y $old_n]
wire [take nand $read_groups] [list A $old_n B $extra_n Y $hrdata1_new]
wire $hrdata_buffer [list A $hrdata1_new]

foreach inst $used {
    if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "spares used: [llength $used]"
foreach inst $used {
    puts "  [$inst getName] [[$inst getMaster] getName]"
}

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

set touched [dict create]
foreach net [$block getNets] {
    if {[signal_net $net] && (![dict exists $old_nets [$net getName]]
            || [dict get $old_nets [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] $net
    }
}
foreach name [dict keys $old_nets] {
    if {[$block findNet $name] eq "NULL"} {
        error "net $name was removed"
    }
}
proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# Every net whose pins changed is routed anew: the router would route a
# net that gained a pin anew in any case.
dict for {name net} $touched {
    destroy_wire $net
}
puts "nets to route again: [dict size $touched]"
puts "  [lsort [dict keys $touched]]"

global_route -end_incremental

set drc_report $::env(RESULTS)/clear_done.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

proc violation_count {report} {
    set count 0
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}
set violations [violation_count $drc_report]

set unrouted_nets 0
foreach net [$block getNets] {
    if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
            && [$net getWire] eq "NULL"} {
        incr unrouted_nets
    }
}

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $old_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed [expr {[dict size $old_cells] + $added - [llength [$block getInsts]]}]

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def

# --------------------------------------------------------------------------
# Timing on extracted parasitics
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

foreach inst $used {
    if {[string match *_flop_* [$inst getName]]} {
        set name [$inst getName]
        report_checks -path_delay max -to $name/D -format full_clock_expanded
        report_checks -path_delay min -to $name/D -format full_clock_expanded
        report_checks -path_delay max -from $name/CLK
        report_checks -path_delay min -from $name/CLK
    }
}
report_checks -path_delay max -to [get_ports {ahb_hrdata[1] irq}] -format full_clock_expanded
report_checks -path_delay min -to [get_pins $::eco_irq_register/D]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Spare cells are counted apart from the design's cells.
set cells 0
set spares 0
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        incr fillers
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
        incr cells
    }
}

set figures [open $::env(RESULTS)/final.figures w]
puts $figures "router_violations $violations"
puts $figures "unrouted_nets $unrouted_nets"
puts $figures "cells $cells"
puts $figures "spare_cells $spares"
puts $figures "spare_cells_used [llength $used]"
puts $figures "fillers $fillers"
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_moved $moved"
puts $figures "cells_resized $resized"
puts $figures "nets_rerouted [dict size $touched]"
puts $figures "top_routing_layer $top_layer"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures "change_seconds [expr {[clock seconds] - $start_time}]"
close $figures
