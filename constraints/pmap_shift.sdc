# ==========================================================================
# pmap_shift.sdc  Top constraints, scan shift mode
# ==========================================================================

# Times in ps, capacitance in fF, as in the ASAP7 libraries.

# --------------------------------------------------------------------------
# core_clk and fabric_clk
# --------------------------------------------------------------------------

# Both clock ports carry the shift clock and keep their names.
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name fabric_clk -period $period [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Shift: the registers take the reset ports in place of the synchronizers.
# The scan enable is left free, so that its change between shift and
# capture is timed into every scan flop and clock gate with its port budget.
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held inactive while shifting (Integration Notes, section
# 3), so neither port switches in this mode.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# --------------------------------------------------------------------------
# Crossings between the clocks
# --------------------------------------------------------------------------

# No chain crosses a domain, so the only paths between the clocks are the
# functional handshakes. They keep their functional bound of one core period.
set crossing_bound 833

# Fabric to core: configuration data, request and clear toggle
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the crossing is not timed, because a capture pulses one clock
# port alone (Integration Notes, section 3): no register of one clock
# captures on the pulse on which a register of the other launches. While
# shifting both ports pulse together, but no chain crosses a domain and
# every scan flop takes its scan input.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core to fabric: acknowledge, status data and request
set_max_delay -ignore_clock_latency $crossing_bound \
    -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold across the crossing is not timed, for the reason given above.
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

# Every port gets a quarter of the shift period on the clock of its interface.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set port_budget [expr {0.25 * $period}]

# Detection lanes, plot stream and core chains
set core_inputs [get_ports {det_valid[*] det_data[*] plot_tready scan_in[0] scan_in[1]
                            scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12]}]
set core_outputs [get_ports {det_ready[*] plot_tvalid plot_tdata[*] plot_tlast scan_out[0]
                             scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                             scan_out[11] scan_out[12]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite, interrupt and fabric chain
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                              ahb_hwdata[*] ahb_hready scan_in[13]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[13]}]
set_input_delay {*}$fabric_outside -max $port_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan enable
# The tester drives scan_en on the core clock. Its paths into the fabric
# domain cross to the other clock port, which carries the same shift clock,
# so they are bounded by one shift period instead of the functional
# crossing bound.
set_input_delay {*}$core_outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency $period -from [get_ports scan_en] -to [get_clocks fabric_clk]
