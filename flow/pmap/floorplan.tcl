# ==========================================================================
# floorplan.tcl  Top outline, slice placement, taps and pins
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_verilog $::env(RESULTS)/synth.v
link_design pmap
read_sdc $::env(FUNC_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

# Slice size from its abstract
set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
if {[llength $slices] != 8} {
    error "expected 8 slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The strip revision cedes a strip along the north edge. Each slice is
# shorter by STRIP_ROWS rows and the spine by STRIP_SPINE_ROWS, so that the
# slices keep their height on the 2.16 um grid of their pins and rows. The
# base outline is derived first in both revisions, so that the west, south
# and east pins stand in the same place.
set revision $::env(REVISION)
set slice_strip [expr {$::env(STRIP_ROWS) * $row_height}]
set spine_strip [expr {$::env(STRIP_SPINE_ROWS) * $row_height}]
set base_slice_height $slice_height
if {$revision eq "strip"} {
    set base_slice_height [expr {$slice_height + $slice_strip}]
} elseif {$revision ne "base"} {
    error "unknown revision $revision"
}

# Top logic, counted at the size that the scan swap gives its flops
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Four columns of slices and three channels make the width. Columns stand
# on a 0.432 um grid, where the sites (54 nm) and the M5 tracks of the slice
# pins (48 nm) meet, and the channel is the widest that grid allows within
# the 12 um limit.
set channel_limit 12.0
set column_grid 0.432
set column_pitch [expr {floor(($slice_width + $channel_limit) / $column_grid) * $column_grid}]
set channel_width [expr {$column_pitch - $slice_width}]
set die_width [expr {3 * $column_pitch + $slice_width}]

# The aspect ratio sets the height, and with it the spine between the rows.
# The spine and channels must hold the top logic at no more than 50%
# utilization, so that repair and the clock tree still find room.
set aspect_ratio 1.6
set spine_height [expr {$die_width / $aspect_ratio - 2 * $base_slice_height}]
set spine_height [expr {round($spine_height / $row_height) * $row_height}]
set top_utilization_limit 0.50
set least_spine [expr {($cell_area / $top_utilization_limit - 6 * $channel_width * $base_slice_height) / $die_width}]
if {$spine_height < $least_spine} {
    set spine_height [expr {ceil($least_spine / $row_height) * $row_height}]
}
set base_die_height [expr {2 * $base_slice_height + $spine_height}]

# The strip takes at least 6% of the base height. The spine moves south by
# one slice's share and loses its own, so only its lower part is spine in
# both revisions.
set strip_height [expr {2 * $slice_strip + $spine_strip}]
if {$strip_height < 0.06 * $base_die_height - 1e-6} {
    error [format "a strip of %.3f um is less than 6%% of the base height %.3f um" $strip_height $base_die_height]
}
set common_south $base_slice_height
set common_north [expr {$base_slice_height + $spine_height - $slice_strip - $spine_strip}]
if {$revision eq "strip"} {
    set spine_height [expr {$spine_height - $spine_strip}]
}

set die_height [expr {2 * $slice_height + $spine_height}]
set spine_south $slice_height
set spine_north [expr {$slice_height + $spine_height}]
set channel_area [expr {6 * $channel_width * $slice_height}]
set top_area [expr {$die_width * $spine_height + $channel_area}]

puts [format "slice %.3f x %.3f um, channel %.3f um" $slice_width $slice_height $channel_width]
puts [format "die %.3f x %.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "%s revision, strip of %.3f um from a base height of %.3f um (%.2f%%)" \
    $revision $strip_height $base_die_height [expr {100.0 * $strip_height / $base_die_height}]]
puts [format "spine %.3f um (y %.3f to %.3f), common to both revisions from y %.3f to %.3f" \
    $spine_height $spine_south $spine_north $common_south $common_north]
puts [format "top cells %.1f um2 in %.1f um2 of spine and channels, %.1f%%" \
    $cell_area $top_area [expr {100.0 * $cell_area / $top_area}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------

# Column c holds slice 2c in the north row and slice 2c+1 in the south row.
# Slice pins are on the slice's north edge, so the north row is mirrored
# about the x axis and every pin edge faces the spine.
foreach inst $slices {
    if {![regexp {(\d+)} [$inst getName] -> number]} {
        error "no slice number in [$inst getName]"
    }
    set x [expr {($number / 2) * $column_pitch}]
    if {$number % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_north] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# Channels as placed
set columns [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMin }]]
set edges [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMax }]]
foreach east_edge [lrange $edges 0 end-1] west_edge [lrange $columns 1 end] {
    set channel [microns [expr {$west_edge - $east_edge}]]
    puts [format "channel %.3f um at x %.3f" $channel [microns $east_edge]]
    if {$channel > $channel_limit} {
        error "channel of $channel um exceeds $channel_limit um"
    }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Rows stop short of the slices, so the router can reach the slice pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 0.54

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc ports_named {names} {
    set ports {}
    foreach name $names {
        lappend ports {*}[lsort -dictionary [lmap term [$::block getBTerms] {
            if {[regexp "^${name}(\\\[\\d+\\\])?$" [$term getName]]} { $term getName } else continue
        }]]
    }
    return $ports
}

# Places a row of pins centred on a point of an edge, one every few tracks.
# M4 and M5 both have their tracks at 12 nm plus multiples of 48 nm.
proc place_edge_pins {ports layer centre edge tracks} {
    set pitch [expr {$tracks * 0.048}]
    set first [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]
    set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $first] }
            east  { set location [list $::die_width $first] }
            south { set location [list $first 0] }
            north { set location [list $first $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

# West and east pins stand in the band that is spine in both revisions,
# centred in it and two M4 tracks apart.
set common_centre [expr {($common_south + $common_north) / 2}]

set west_ports {}
foreach lane {0 1 2 3} {
    lappend west_ports "det_valid\[$lane\]" "det_ready\[$lane\]"
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend west_ports "det_data\[[expr {$lane * 64 + $bit}]\]"
    }
}
set east_ports [ports_named {plot_tvalid plot_tready plot_tlast plot_tdata}]
foreach {edge ports} [list west $west_ports east $east_ports] {
    set span [expr {[llength $ports] * 2 * 0.048}]
    if {$span > $common_north - $common_south - 2.0} {
        error "$edge pins need $span um, more than the common spine band"
    }
    place_edge_pins $ports M4 $common_centre $edge 2
}

# North and south pins stand over the middle channel, which carries them
# between the spine and the edge without crossing a slice.
set middle_channel [expr {2 * $slice_width + 1.5 * $channel_width}]

set north_ports [ports_named {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata
                              ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp irq}]
place_edge_pins $north_ports M5 $middle_channel north 2

# The core clock takes the middle of the south edge, under the trunk.
set south_ports [concat [ports_named {scan_in scan_en scan_mode core_rst_n}] core_clk \
                        [ports_named {fabric_clk fabric_rst_n scan_out}]]
place_edge_pins $south_ports M5 $middle_channel south 4

set placed [llength [concat $west_ports $east_ports $north_ports $south_ports]]
if {$placed != [llength [$block getBTerms]]} {
    error "pins placed for $placed of [llength [$block getBTerms]] ports"
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
