# ==========================================================================
# pmap_func.sdc  Top constraints, functional mode
# ==========================================================================

# Times in ps, capacitance in fF, as in the ASAP7 libraries.

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# --------------------------------------------------------------------------
# fabric_clk
# --------------------------------------------------------------------------

set fabric_period 2500
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional: the registers take their resets from the synchronizers. The
# test mode input is static in this mode, and left free it would time the
# reset bypass muxes as if they switched at speed.
set_case_analysis 0 [get_ports scan_mode]
# Functional: every flop takes its data input. The scan enable switches only
# around shifting, and left free it would be timed at the core clock into
# every top flop and every slice.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Crossings between the clocks
# --------------------------------------------------------------------------

# Configuration and status cross as four-phase handshakes whose data is held
# until the request has passed a two-stage synchronizer. Bounding every
# crossing path to one core period lets the held data settle a full core
# cycle before the synchronized request can load it, in either direction.
set crossing_bound $core_period

# Fabric to core: configuration data, request and clear toggle
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the crossing is meaningless, because the clocks have no phase relation.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core to fabric: acknowledge, status data and request
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold across the crossing is meaningless, because the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Detection lanes, west edge
set detection_budget 330
set detection_inputs [get_ports {det_valid[*] det_data[*]}]
set_input_delay {*}$core_outside -max $detection_budget $detection_inputs
set_input_delay {*}$core_outside -min 0 $detection_inputs
set_output_delay {*}$core_outside -max $detection_budget [get_ports {det_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {det_ready[*]}]

# Plot stream, east edge
set plot_budget 420
set_input_delay {*}$core_outside -max $plot_budget [get_ports plot_tready]
set_input_delay {*}$core_outside -min 0 [get_ports plot_tready]
set plot_outputs [get_ports {plot_tvalid plot_tdata[*] plot_tlast}]
set_output_delay {*}$core_outside -max $plot_budget $plot_outputs
set_output_delay {*}$core_outside -min 0 $plot_outputs

# AHB-Lite and interrupt, north edge
set register_budget 1100
set register_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max $register_budget $register_inputs
set_input_delay {*}$fabric_outside -min 0 $register_inputs
set register_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$fabric_outside -max $register_budget $register_outputs
set_output_delay {*}$fabric_outside -min 0 $register_outputs

# Fabric reset. It is the bus's HRESETn, released on a fabric clock edge, and
# the address-phase registers take it directly, so it is timed as a fabric input.
set fabric_quarter [expr {0.25 * $fabric_period}]
set_input_delay {*}$fabric_outside -max $fabric_quarter [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# Core reset
# The port has no relation to either clock. It reaches the synchronizer's
# asynchronous pins and, through them, the outputs that the synchronizer
# gates, so every such path is bounded to one core period.
set reset_bound $core_period
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports core_rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports, a quarter of the period of the clock that times each chain.
# Chains 0 to 12 run on the core clock and chain 13 on the fabric clock.
set core_quarter [expr {0.25 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12]}]
set_input_delay {*}$core_outside -max $core_quarter $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_quarter $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_quarter [get_ports {scan_in[13]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$fabric_outside -max $fabric_quarter [get_ports {scan_out[13]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[13]}]
