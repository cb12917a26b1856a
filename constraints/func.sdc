# savona_rx functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 6.944 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# adc_clk
create_clock -name adc_clk -period 15.625 [get_ports adc_clk]
set_clock_uncertainty -setup 0.47 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# ring_clk
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold the scan controls in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ADC words, west edge
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock adc_clk -max 6.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# Record port, east edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.5 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 3.1 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_data[*] rec_valid}]

# Scan data ports, idle in functional mode but timed on their chains' clocks
# Chains 0 to 5 hold core flops, chain 6 the ADC side and chain 7 the ring node.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$adc_outside -max 2.0 [get_ports {scan_in[6]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$adc_outside -max 2.0 [get_ports {scan_out[6]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[6]}]

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Register ring, south edge
set_input_delay -clock ring_clk -max 20.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Asynchronous resets
# Each pin reset only reaches its domain's reset synchronizer, which asserts at once and
# releases after two edges, so the path is bounded by one period of that domain and has no hold.
set_max_delay -ignore_clock_latency 6.944 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 15.625 -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]
set_max_delay -ignore_clock_latency 50.0 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ADC to core crossing
# Gray pointers pass two-flop synchronizers and FIFO words are read only once the pointer has
# arrived, so the skew between bits is bounded by one core period and hold has no meaning.
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# Ring to core crossing
# Request and acknowledge toggles pass two-flop synchronizers and the data they qualify is
# held, so one core period bounds the skew and hold has no meaning.
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.944 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
