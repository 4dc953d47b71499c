# =============================================================================
# func.sdc : functional mode constraints for coloane_red
# =============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================

create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set outside [at_mean_arrival core_clk]

# =============================================================================
# Ingress link, west edge
# =============================================================================

set ingress_inputs [get_ports {ing_valid ing_first ing_data[*] ing_group[*] ing_source[*] ing_format[*] ing_count[*] ing_type[*]}]
set_input_delay {*}$outside -max 500 $ingress_inputs
set_input_delay {*}$outside -min 0   $ingress_inputs

# Credit return crosses the die to the crossbar.
set_output_delay {*}$outside -max 555 [get_ports ing_credit]
set_output_delay {*}$outside -min 0   [get_ports ing_credit]

set_output_delay {*}$outside -max 445 [get_ports ing_link_up]
set_output_delay {*}$outside -min 0   [get_ports ing_link_up]

# =============================================================================
# Egress link, notch edge
# =============================================================================

set_input_delay {*}$outside -max 500 [get_ports egr_ready]
set_input_delay {*}$outside -min 0   [get_ports egr_ready]

set egress_outputs [get_ports {egr_valid egr_first egr_last egr_data[*] egr_group[*] egr_source[*] egr_format[*] egr_count[*] egr_kind[*] egr_link_up}]
set_output_delay {*}$outside -max 445 $egress_outputs
set_output_delay {*}$outside -min 0   $egress_outputs

# =============================================================================
# Reset and scan, south edge
# =============================================================================

set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0   [get_ports {rst_n scan_en scan_in[*]}]

set_output_delay {*}$outside -max 445 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# rst_n is asynchronous and lands only on the first stage of reset_sync.
# Bound its wire to one period and drop the hold check, which has no meaning
# for an asynchronous input.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
