# ==========================================================================
# eco_fault.tcl  Routed database copy with setup and hold misses
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(ECO_FAULT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The threshold flavours of an ASAP7 cell share one footprint and pin
# layout, so the swaps below leave every wire legal and only timing breaks.
set spef [file rootname $::env(ECO_FAULT_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# --------------------------------------------------------------------------
# Cells of a path
# --------------------------------------------------------------------------

# Logic cells of a path from its endpoint back to the register, port or
# slice that starts it, clock tree left out
proc path_cells {path_end} {
    set cells {}
    set first 1
    foreach pin [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$first} {
            set first 0
            continue
        }
        if {$cell eq "" || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]
                || [regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} {
            break
        }
        if {[get_property $pin direction] eq "output"} {
            lappend cells $cell
        }
    }
    return $cells
}

# Moves a cell to the threshold flavour given (R or SL); returns 1 if it did
proc swap_flavour {cell flavour} {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master} {
        return 0
    }
    if {[get_lib_cells -quiet */$twin] eq ""} {
        return 0
    }
    replace_cell $cell $twin
    puts "[get_full_name $cell]: $master -> $twin"
    return 1
}

set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]

# --------------------------------------------------------------------------
# Setup: worst path at SS
# --------------------------------------------------------------------------

# Four cells go to RVT, the slowest flavour, from the worst path on. A path
# of RVT cells alone, as the top's reset paths, gives none.
set setup_cells 0
foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack \
        -group_path_count 20 -endpoint_path_count 1] {
    foreach cell [path_cells $path_end] {
        if {$setup_cells < 4} {
            incr setup_cells [swap_flavour $cell R]
        }
    }
}

# --------------------------------------------------------------------------
# Hold: worst paths at FF
# --------------------------------------------------------------------------

# Every logic cell of the three worst hold paths that have one goes to
# SLVT, the fastest flavour.
set hold_cells 0
set hold_paths 0
foreach path_end [find_timing_paths -path_delay min -corner fast -sort_by_slack \
        -group_path_count 20 -endpoint_path_count 1] {
    if {$hold_paths == 3} {
        break
    }
    set swapped 0
    foreach cell [path_cells $path_end] {
        incr swapped [swap_flavour $cell SL]
    }
    incr hold_cells $swapped
    incr hold_paths [expr {$swapped > 0}]
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

set setup_after [sta::worst_slack -max -corner slow]
set hold_after [sta::worst_slack -min -corner fast]
puts [format "setup at SS %.1f ps -> %.1f ps, %d cells to RVT" $setup_before $setup_after $setup_cells]
puts [format "hold at FF  %.1f ps -> %.1f ps, %d cells to SLVT" $hold_before $hold_after $hold_cells]

# A copy that still meets timing would test nothing.
if {$setup_after >= 0 && $hold_after >= 0} {
    error "the faulty copy still meets setup and hold"
}

write_db $::env(ECO_FAULT_OUT)
write_def [file rootname $::env(ECO_FAULT_OUT)].def
