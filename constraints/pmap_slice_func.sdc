# ==========================================================================
# pmap_slice_func.sdc  Slice constraints, functional mode
# ==========================================================================

# Times in ps, capacitance in fF, as in the ASAP7 libraries.

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

set period 833
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# The bank clock pins are planned 60 ps ahead of the lane registers, which
# the clock tree builds later. Until the tree exists the lead is given as
# latency on the macro clock pins, so that synthesis and placement already
# budget lane to bank at 748 ps and bank to lane at 868 ps.
set banks [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -60 [get_pins -of_objects $banks -filter "name == rclk"]
    set_clock_latency -60 [get_pins -of_objects $banks -filter "name == wclk"]
}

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

# Every slice port is registered on both sides of the slice edge. The 808 ps
# left after setup uncertainty are split evenly: 400 ps outside for the top's
# register, its buffer and the wire to the slice edge, and the rest inside
# for the pin to the slice's own register. The runs record derives it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget 400
set test_budget [expr {0.25 * $period}]

# Link from the spine
set link_inputs [get_ports {link_valid[*] link_data[*] link_clear}]
set_input_delay {*}$outside -max $port_budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set credit_outputs [get_ports {credit_return[*]}]
set_output_delay {*}$outside -max $port_budget $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs

# Sweep results to the collector
set sweep_outputs [get_ports {sweep_valid sweep_data[*]}]
set_output_delay {*}$outside -max $port_budget $sweep_outputs
set_output_delay {*}$outside -min 0 $sweep_outputs
set_input_delay {*}$outside -max $port_budget [get_ports sweep_credit]
set_input_delay {*}$outside -min 0 [get_ports sweep_credit]

# Configuration, reset and clock control
set control_inputs [get_ports {cfg_* core_rst_n}]
set_input_delay {*}$outside -max $port_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $port_budget [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# Scan ports, a quarter of the period
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
