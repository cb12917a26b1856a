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
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# Pin resets, held inactive by the tester during shift
set_input_delay {*}$core_outside -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay -clock adc_clk -max 10.0 [get_ports adc_rst_n]
set_input_delay -clock adc_clk -min 0.0 [get_ports adc_rst_n]
set_input_delay -clock ring_clk -max 10.0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_rst_n]

# Functional ports, static during shift
set_input_delay -clock adc_clk -max 10.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_outside -max 10.0 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 10.0 [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_data[*] rec_valid}]
set_input_delay -clock ring_clk -max 10.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 10.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]
