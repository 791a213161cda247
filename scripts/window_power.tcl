# ==========================================================================
# window_power.tcl  Power of the final netlists over one window
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Linked from Liberty alone, without LEF, so that the slices stay
# instances of the hierarchy that read_spef -path can find.
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design pmap

read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

read_spef $::env(POWER_TOP_SPEF)
set slices [get_cells -filter "ref_name == pmap_slice"]
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set report $::env(POWER_REPORT)
report_activity_annotation > $report.annotation
report_power -digits 4 > $report

# Cells of the top outside the slices, one by one
set top_cells [get_cells -filter "ref_name != pmap_slice" *]
report_power -instances $top_cells -digits 6 > $report.top

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Pins by source of activity, from the annotation report
set annotated 0
set unannotated 0
set annotation [open $report.annotation]
foreach line [split [read $annotation] \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
}
close $annotation

set figures [open $::env(POWER_FIGURES) w]
puts $figures "slices [llength $slices]"
puts $figures "pins_annotated $annotated"
puts $figures "pins_unannotated $unannotated"

# Groups of the power report in watts: internal, switching, leakage, total
set number {([-+0-9.eE]+)}
set power_report [open $report]
foreach line [split [read $power_report] \n] {
    if {[regexp "^(\\w+)\\s+$number\\s+$number\\s+$number\\s+$number" $line -> group internal switching leakage total]} {
        set group [string tolower $group]
        foreach part {internal switching leakage total} {
            puts $figures [format "%s_%s_mw %.6f" $group $part [expr {1e3 * [set $part]}]]
        }
    }
}
close $power_report

set top_mw 0.0
set top_report [open $report.top]
foreach line [split [read $top_report] \n] {
    if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+\\S" $line -> internal switching leakage total]} {
        set top_mw [expr {$top_mw + 1e3 * $total}]
    }
}
close $top_report
puts $figures "top_cells [llength $top_cells]"
puts $figures [format "top_total_mw %.6f" $top_mw]
close $figures
