# savona_rx scan shift mode

source /opt/signoff/sdc.tcl

# One 25 MHz scan clock on every clock port
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk adc_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk ring_clk}]

# Hold the scan controls in shift
# scan_en selects the scan inputs of every flop and holds the macros idle; scan_mode passes each
# pin reset straight to its domain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan chains, north edge
# Chains 0 to 5 hold core flops, chain 6 the ADC side and chain 7 the ring node
set core_outside [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$adc_outside -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$adc_outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[6]}]

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Pin resets, held inactive by the tester during shift
set_input_delay {*}$core_outside -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$adc_outside -max 10.0 [get_ports adc_rst_n]
set_input_delay {*}$adc_outside -min 0.0 [get_ports adc_rst_n]
set_input_delay {*}$ring_outside -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Functional ports, static during shift
# Shift budgets count from the mean clock arrival, like every other port of this mode.
set_input_delay {*}$adc_outside -max 10.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -max 10.0 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 10.0 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_data[*] rec_valid}]
set_input_delay {*}$ring_outside -max 10.0 [get_ports ring_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring_outside -max 10.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]
