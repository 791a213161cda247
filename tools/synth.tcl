# ==========================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ==========================================================================

# Settings come from the Makefile through the environment.
set top       $env(SYNTH_TOP)
set netlist   $env(SYNTH_NETLIST)
set stages    $env(SYNTH_STAGES)

set_thread_count $env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macro's view, in ns and
# pF, is read last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Registers keep their names and polarity, so that sign-off's RTL check and
# the equivalence checker can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

if {$env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_GATE_BITS)
}

file mkdir $stages
synthesize -effort medium -stages $stages

report_results
report_cell_usage

write_netlist $netlist
