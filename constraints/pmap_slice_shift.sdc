# ==========================================================================
# pmap_slice_shift.sdc  Slice constraints, scan shift mode
# ==========================================================================

# Times in ps, capacitance in fF, as in the ASAP7 libraries.

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Bank clock lead before the tree, as in functional mode
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -60 [get_pins -of_objects $banks -filter "name == rclk"]
    set_clock_latency -60 [get_pins -of_objects $banks -filter "name == wclk"]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift: the reset comes from the port in place of the synchronizer at the
# top. The scan enable is left free, so that its change between shift and
# capture is timed into every scan flop and clock gate with its port budget.
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it carries 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Every port gets a quarter of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.25 * $period}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
