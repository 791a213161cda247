# ==========================================================================
# platform.tcl  ASAP7 technology, cells, macro and slow-corner views
# ==========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
