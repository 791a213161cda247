# ==========================================================================
# floorplan.tcl  Slice outline, banks, taps and pins
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_verilog $::env(RESULTS)/synth.v
link_design pmap_slice
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# --------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------

# Cells are counted at the size they will have after the scan swap, with
# the 7% that port buffers and repair added in placement, and taps at one
# per 12.5 um of row, so that utilization holds at placement.
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set utilization 0.60
set placement_growth 1.07
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set taps_per_um2 [expr {1.0 / (12.5 * $row_height)}]
set core_area [expr {($placement_growth * $cell_area + $macro_area) / ($utilization - $tap_area * $taps_per_um2)}]

# Four mirrored pairs of banks side by side in each row, backs abutted,
# with a vertical channel between the pin edges of each pair. The 412 pins
# of a pair leave on M4, and a 10.8 um channel has 525 M3 and M5 tracks to
# take them north or south. Wider channels make a wider, lower slice, which
# starves the band between the rows of horizontal tracks. Each pair first
# gets a slot with its pin edges on a 0.144 um grid, which sets the core
# width.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pin_depth 0.024
set channel_width 10.8

# A margin is kept between core and die so that the rails end inside the
# die and only the M6 straps become pins.
set margin_x 1.296
set margin_y 1.08
set column_x {}
set x $margin_x
foreach pair {0 1 2 3} {
    set pin_x [expr {ceil(($x + $bank_width - $pin_depth) / 0.144 - 1e-6) * 0.144}]
    set left_x [expr {round(($pin_x - $bank_width + $pin_depth) * 1000) / 1000.0}]
    set right_x [expr {ceil(($left_x + $bank_width + $channel_width) / 0.144 - 1e-6) * 0.144}]
    set right_x [expr {round($right_x * 1000) / 1000.0}]
    lappend column_x $left_x $right_x
    set x [expr {$right_x + $bank_width}]
}
set core_width [expr {ceil(($x - $margin_x) / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / 2.16) * 2.16}]

# The strip revision takes its share of the strip from the top of the core,
# and the band between the bank rows shrinks with it.
set revision $::env(REVISION)
if {$revision eq "strip"} {
    set core_height [expr {$core_height - $::env(STRIP_ROWS) * $row_height}]
} elseif {$revision ne "base"} {
    error "unknown revision $revision"
}

# Two bank rows near the south edge, the crossbar band between them and the
# link band along the north edge. The band takes the height up to 86% of
# the core, which leaves the link band room when the strip revision takes
# about 7% of the height, within the limit of 92%. A strip of rows stays
# under the south row, so that the banks' own straps end inside the slice
# and make no pins. The south row stands 1.08 um above the core edge, on
# the 2.16 um grid.
set band_height [expr {floor((0.86 * $core_height - 2 * $bank_height) / 2.16) * 2.16}]
set south_row_y [expr {$margin_y + 1.08}]
set north_row_y [expr {ceil(($south_row_y + $bank_height + $band_height) / 2.16) * 2.16}]
set arrangement_height [expr {$north_row_y + $bank_height - $south_row_y}]
if {$arrangement_height > 0.92 * $core_height} {
    error "bank arrangement of $arrangement_height um exceeds 92% of the slice height $core_height um"
}

puts [format "%s revision: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2)" \
    $revision $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "bank arrangement %.2f um, %.1f%% of the height" \
    $arrangement_height [expr {100.0 * $arrangement_height / $core_height}]]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------

# Bank b = {a[0], w}: banks 0 to 7 form the north row and 8 to 15 the south
# row, west to east. The left bank of a pair is mirrored so that its pins
# face the channel. Origins sit on multiples of 2.16 um, where rows and the
# M4 tracks of the pins meet.
set banks [lsort -command {apply {{a b} {
    regexp {(\d+)} [$a getName] -> x
    regexp {(\d+)} [$b getName] -> y
    expr {$x - $y}
}}} $banks]

# The router enters each pin with a via from the M5 track that crosses it,
# and the via's M4 pad is 46 nm long. A track through the middle of the
# 24 nm pin leaves 11 nm of pad inside the bank, within 24 nm of the ends
# of its M4 supply pins, which breaks spacing and end-of-line rules. Each
# column therefore moves west, by less than one M5 pitch, until the track
# lies 23 nm from the inner end of its pins and the pad ends flush with it.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_x [$m5_grid getGridX]
set m5_offset [lindex $m5_x 0]
set m5_pitch [expr {[lindex $m5_x 1] - [lindex $m5_x 0]}]
set via_half_pad 23
set pin_depth_dbu [expr {round($pin_depth * $dbu)}]
set width_dbu [$bank_master getWidth]
set track_x {}
foreach x $column_x column {0 1 2 3 4 5 6 7} {
    set x [expr {round($x * $dbu)}]
    if {$column % 2 == 0} {
        set track [expr {$x + $width_dbu - $pin_depth_dbu + $via_half_pad}]
    } else {
        set track [expr {$x + $pin_depth_dbu - $via_half_pad}]
    }
    set shift [expr {($track - $m5_offset) % $m5_pitch}]
    lappend track_x [expr {double($x - $shift) / $dbu}]
}
set column_x $track_x

# The obstructions of banks standing back to back need the 18 nm spacing
# of M1 to M3.
for {set column 1} {$column < 8} {incr column} {
    set gap [expr {[lindex $column_x $column] - [lindex $column_x [expr {$column - 1}]] - $bank_width}]
    if {$column % 2 == 0 && $gap < 0.018 - 1e-6} {
        error [format "banks of columns %d and %d stand %.3f um apart" [expr {$column - 1}] $column $gap]
    }
    if {$column % 2 == 1 && $gap < $channel_width} {
        error [format "channel %d is %.3f um wide" [expr {$column / 2}] $gap]
    }
}
if {[lindex $column_x 0] < $margin_x} {
    error "first bank column lies in the core margin"
}
puts "bank columns $column_x"

foreach inst $banks {
    regexp {(\d+)} [$inst getName] -> number
    set row_y [expr {$number < 8 ? $north_row_y : $south_row_y}]
    set column [expr {$number % 8}]
    set x [lindex $column_x $column]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# The halo keeps rows off the banks, and a wider one at the pin edge leaves
# room for the router to reach the M4 pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 0.54

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Every pin stands on the north edge, facing the spine, in the order of the
# spine: test and configuration at the west end, the four link lanes around
# the clock, then credits and sweep results to the east.
set order {scan_in scan_en scan_mode cfg_thr1 cfg_thr2 cfg_thr3 cfg_doppler_mask cfg_beam_mask
           cfg_guard cfg_m cfg_n cfg_score_thr cfg_decay core_rst_n link_clear}
set lane_bits 64
set ports {}
foreach name $order {
    lappend ports {*}[lsort -dictionary [lmap term [$block getBTerms] {
        if {[regexp "^${name}(\\\[\\d+\\\])?$" [$term getName]]} { $term getName } else continue
    }]]
}
foreach lane {0 1 2 3} {
    if {$lane == 2} {
        lappend ports core_clk
    }
    lappend ports "link_valid\[$lane\]"
    for {set bit 0} {$bit < $lane_bits} {incr bit} {
        lappend ports "link_data\[[expr {$lane * $lane_bits + $bit}]\]"
    }
}
foreach name {credit_return sweep_credit sweep_valid sweep_data busy scan_out} {
    lappend ports {*}[lsort -dictionary [lmap term [$block getBTerms] {
        if {[regexp "^${name}(\\\[\\d+\\\])?$" [$term getName]]} { $term getName } else continue
    }]]
}
if {[llength $ports] != [llength [$block getBTerms]]} {
    error "pin order covers [llength $ports] of [llength [$block getBTerms]] ports"
}

# One pin every fourth M5 track, centred on the edge
set pin_pitch 0.192
set first_x [expr {0.012 + 0.048 * round(($die_width - [llength $ports] * $pin_pitch) / 2 / 0.048)}]
foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $first_x $die_height] -force_to_die_boundary
    set first_x [expr {$first_x + $pin_pitch}]
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
