# ==========================================================================
# slvt_share.tcl  SLVT share of a level's cells
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(SLVT_DB)

set limit_pct 28.0

# Macros, slices, taps and fillers are not cells of the count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

if {$cells == 0} {
    puts "FAIL slvt_share: no cells in $::env(SLVT_DB)"
    exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set passed [expr {$share <= $limit_pct}]
puts [format "%s slvt_share: %.1f%% of %d cells, %d SLVT, limit %.0f%%" \
    [expr {$passed ? "PASS" : "FAIL"}] $share $cells $slvt $limit_pct]
if {!$passed} {
    exit 1
}
