# ==========================================================================
# spare_list.tcl  Spare cells of a final database, with places
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
    }
    lappend rows [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
        [$inst getOrient] [$inst getPlacementStatus] [join $pins " "]]
}
if {![llength $rows]} {
    puts "FAIL spare_list: no spare cells in $::env(SPARE_DB)"
    exit 1
}

set channel [open $::env(SPARE_LIST) w]
puts $channel "# Spare cells of $::env(SPARE_LEVEL), $::env(REVISION) revision, written by scripts/spare_list.tcl"
puts $channel "# from the final database. Places are the cell's lower left corner in um."
puts $channel "instance,cell,x_um,y_um,orientation,status,pins"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $channel [join $row ,]
}
close $channel
puts "spare cells of $::env(SPARE_LEVEL): [llength $rows]"
