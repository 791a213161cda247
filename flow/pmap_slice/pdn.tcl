# ==========================================================================
# pdn.tcl  Slice power grid, M1 to M6, pins on M6
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/scan_swap.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Cell grid
# --------------------------------------------------------------------------

# Rails on M1 and M2, vertical M5 straps every 5.4 um and horizontal M6
# straps every 5.4 um. The M6 straps are the slice's supply pins, where the
# top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Bank grid
# --------------------------------------------------------------------------

# Each bank takes 1.2 mW through its horizontal M4 supply pins. Denser M5
# straps over the bank catch every pin pair and carry the current to M6.
set bank_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else continue
}]]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_cells \
    -halo {1.08 0 1.08 0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------

# The top's static analysis draws the current of a slice at the middle of
# each of its supply pin shapes. Drawn as whole straps, the pins would put
# the slice's full current on the one column in its middle. Each M6 strap is
# therefore cut into pin shapes at the midpoints between the net's M5
# straps, so that every shape is centred where a strap of the slice takes
# its current down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box getDY] < 10 * $dbu} continue
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set columns [lsort -integer -unique $columns]
    if {[llength $columns] < 2} {
        error "$net_name has [llength $columns] M5 straps"
    }
    set cuts {}
    foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
        lappend cuts [expr {($left + $right) / 2}]
    }

    set term [$block findBTerm $net_name]
    set straps {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    set shapes 0
    foreach strap $straps {
        lassign $strap layer x_min y_min x_max y_max
        set left $x_min
        foreach cut [concat $cuts [list $x_max]] {
            if {$cut <= $left || $cut > $x_max} continue
            odb::dbBox_create $pin $layer $left $y_min $cut $y_max
            set left $cut
            incr shapes
        }
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: [llength $straps] straps in $shapes pin shapes"
}

# --------------------------------------------------------------------------
# Checks and save
# --------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
