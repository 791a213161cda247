# ==========================================================================
# platform.tcl  ASAP7 technology, cells, macro and corner views
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The slow corner alone, or slow and fast where a stage repairs hold
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}
