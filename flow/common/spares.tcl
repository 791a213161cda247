# ==========================================================================
# spares.tcl  Spare cell groups for later metal-only changes
# ==========================================================================

# Each group holds these cells, with every input tied low through the
# group's tie cells and every output open. The AO22 and an inverter of the
# group make the two-input multiplexer, which the library does not have.
# The flops take no scan and no clock, so that a change can wire them in.
set ::spare_group_cells {
    inv_0   INVx2_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    buf_0   BUFx4_ASAP7_75t_R
    nand_0  NAND2x1_ASAP7_75t_R
    nand_1  NAND2x1_ASAP7_75t_R
    nor_0   NOR2x1_ASAP7_75t_R
    nor_1   NOR2x1_ASAP7_75t_R
    aoi_0   AOI22x1_ASAP7_75t_R
    oai_0   OAI22x1_ASAP7_75t_R
    mux_0   AO22x1_ASAP7_75t_R
    flop_0  DFFHQNx1_ASAP7_75t_R
    flop_1  DFFHQNx1_ASAP7_75t_R
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R

# A tie cell drives at most eight input pins.
set ::spare_pins_per_tie 8

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc spare_cell {inst} {
    string match spare_* [$inst getName]
}

# Placed standard cells of the design, spares, taps and macros left out
proc spare_logic_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [spare_cell $inst]
                || ![$inst isPlaced]} continue
        set inst
    }
}

# Scan flops whose names match a pattern: the registers of one unit
proc spare_unit_registers {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
        set inst
    }
}

proc spare_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits cells into count clusters by halving along the wider side, each
# part getting its share of the count. Returns for each cluster the centre
# of its cell nearest its mean, so that a point never falls inside a macro
# or channel that the cells stand around.
proc spare_cluster_points {insts count} {
    if {$count <= 0 || ![llength $insts]} {
        return {}
    }
    set points [lmap inst $insts { spare_center $inst }]
    if {$count == 1} {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set mean_x [expr {$sum_x / [llength $points]}]
        set mean_y [expr {$sum_y / [llength $points]}]
        set best ""
        set best_distance Inf
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        return [list $best]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -indices [lmap point $points { lindex $point $axis }]]
    set first_count [expr {$count / 2}]
    set split [expr {[llength $insts] * $first_count / $count}]
    set first [lmap index [lrange $order 0 [expr {$split - 1}]] { lindex $insts $index }]
    set second [lmap index [lrange $order $split end] { lindex $insts $index }]
    concat [spare_cluster_points $first $first_count] \
        [spare_cluster_points $second [expr {$count - $first_count}]]
}

# Distance in um from the farthest cell to its nearest point, and that cell
proc spare_reach {cells points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0.0
    set worst_cell ""
    foreach inst $cells {
        lassign [spare_center $inst] x y
        set nearest Inf
        foreach point $points {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $inst
        }
    }
    list [expr {$worst / $dbu}] $worst_cell
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Creates group number index around a point, on the rows at and above it,
# unfixed so that detailed placement makes it legal. Combinational spares
# and tie cells are kept from repair. The flops are not, because a
# don't-touch flop stops the clock tree builder.
proc spare_group {index point} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format spare_g%02d $index]
    lassign $point x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {$y - $y % $row_height}]

    set cells {}
    foreach {name master_name} $::spare_group_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no spare cell master $master_name"
        }
        lappend cells [odb::dbInst_create $block $master ${prefix}_$name]
    }

    set ties {}
    set net ""
    set pins 0
    foreach inst $cells {
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {$net eq "" || $pins + [llength $inputs] > $::spare_pins_per_tie} {
            set number [llength $ties]
            set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie_$number]
            set net [odb::dbNet_create $block ${prefix}_low_$number]
            [$tie findITerm L] connect $net
            lappend ties $tie
            set pins 0
        }
        foreach iterm $inputs {
            $iterm connect $net
        }
        incr pins [llength $inputs]
    }

    # Two rows of cells, west to east from the point
    set all [concat $cells $ties]
    set half [expr {([llength $all] + 1) / 2}]
    set cursor $x
    for {set position 0} {$position < [llength $all]} {incr position} {
        if {$position == $half} {
            set cursor $x
            set y [expr {$y + $row_height}]
        }
        set inst [lindex $all $position]
        $inst setLocation $cursor $y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }

    foreach inst [concat [lrange $cells 0 end-2] $ties] {
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [[$tie findITerm L] getNet] setDoNotTouch 1
    }
    return $all
}

# Places the groups: one set around the registers of each unit, its share
# of unit_groups by register count, one at each port stage, and the rest
# at the cells farthest from any group so far. Units is a list of pattern
# and label pairs, port_points a list of points.
proc place_spare_groups {total_groups units port_points} {
    set block [ord::get_db_block]

    set unit_registers {}
    set register_count 0
    foreach {pattern label} $units {
        set registers [spare_unit_registers $pattern]
        if {![llength $registers]} {
            error "no registers of $label match $pattern"
        }
        lappend unit_registers $label $registers
        incr register_count [llength $registers]
    }

    set unit_groups [expr {$total_groups - [llength $port_points]}]
    set points {}
    foreach {label registers} $unit_registers {
        set count [expr {max(1, round(0.5 * $unit_groups * [llength $registers] / double($register_count)))}]
        set unit_points [spare_cluster_points $registers $count]
        puts "spare groups around $label: $count"
        set points [concat $points $unit_points]
    }
    set points [concat $points $port_points]

    # Farthest-point fill over every cell of the design
    set cells [spare_logic_cells]
    while {[llength $points] < $total_groups} {
        lassign [spare_reach $cells $points] reach farthest
        puts [format "spare reach %.1f um, group added at [$farthest getName]" $reach]
        lappend points [spare_center $farthest]
    }

    set index 0
    foreach point $points {
        spare_group $index $point
        incr index
    }
    global_connect
    puts "spare groups: [llength $points]"
}

# Spare cells and their reach after legal placement
proc spare_figures {} {
    set spares [lmap inst [[ord::get_db_block] getInsts] {
        if {[spare_cell $inst]} { set inst } else continue
    }]
    set groups [lsort -unique [lmap inst $spares { lindex [split [$inst getName] _] 1 }]]
    set points {}
    foreach group $groups {
        set members [lmap inst $spares {
            if {[string match spare_${group}_* [$inst getName]]} { set inst } else continue
        }]
        lappend points [spare_center [lindex $members 0]]
    }
    lassign [spare_reach [spare_logic_cells] $points] reach
    dict create spare_cells [llength $spares] spare_groups [llength $groups] spare_reach_um [format %.1f $reach]
}

# The point of the port buffers along each die edge that has ports
proc spare_port_points {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set edges {south {} north {} west {} east {}}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            lassign [spare_center $inst] x y
            set distances [dict create \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            dict lappend edges $edge $inst
        }
    }
    set points {}
    dict for {edge insts} $edges {
        if {[llength $insts]} {
            lappend points {*}[spare_cluster_points [lsort -unique $insts] 1]
        }
    }
    return $points
}
