# ==========================================================================
# pdn.tcl  Top power grid, M1 to M7
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/scan_swap.odb
read_sdc $::env(FUNC_SDC)

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Spine and channels
# --------------------------------------------------------------------------

# The M7 straps cross the whole block and are its supply pins. The chip
# feeds them from M8 straps at a 25 um pitch. M5 and M6 stay off the slices,
# which keep M1 to M6 for themselves. The M7 straps are sized for the bank
# rows, which draw most of a slice's current, fed from one end at the north
# and south edges. M7 allows no strap wider than 0.544 um, so the pitch is
# a quarter of the first one instead. The pitch is 42 M7 tracks, because
# snapping a pitch off the track grid widened the last straps to 0.93 um.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 2.688 -offset 0.64 -snap_to_grid

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 at the default pitch break the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------

# Each slice has its supply pins on M6, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pmap_slice -halo 0.54
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# The M7 straps end 9 nm past the north and south edges, where a neighbour
# abuts in the strip revision, so they are clipped to the die. Clipping the
# rails as well left the router with spacing faults at their ends.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$die contains [$box getBox]]} continue
            odb::dbSBox_create $swire [$box getTechLayer] \
                [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}] \
                [$box getWireShapeType]
            odb::dbSBox_destroy $box
        }
    }
}

# Rails and straps that reach the die edge come out as pin shapes too. The
# pins are made again from the M7 straps alone, which are the block's
# supply pins.
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set straps {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
                    [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
            }
        }
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    foreach strap $straps {
        odb::dbBox_create $pin {*}$strap
    }
    $pin setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
