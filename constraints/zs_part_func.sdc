create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test inputs
# scan_en is low outside test, and test_mode selects the test configuration, so both are held low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# scan_in only reaches scan muxes that scan_en already closes, so it is held too
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# adc, 8.333 - 0.25 - 3.88 share
set_input_delay {*}$outside -max 4.20 [get_ports {adc_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data[*]}]

# strobe and heartbeat, 8.333 - 0.25 - 3.08 share
set_input_delay {*}$outside -max 5.00 [get_ports {adc_strobe adc_heartbeat}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_strobe adc_heartbeat}]

# stream, 8.333 - 0.25 - 2.48 share out and 3.48 share in
set_output_delay {*}$outside -max 5.60 [get_ports {stream_data[*] stream_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {stream_data[*] stream_valid}]
set_input_delay {*}$outside -max 4.60 [get_ports stream_ready]
set_input_delay {*}$outside -min 0.0 [get_ports stream_ready]

# configuration bus, 8.333 - 0.25 - 3.48 share in and 2.48 share out
set_input_delay {*}$outside -max 4.60 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply}]
set_output_delay {*}$outside -max 5.60 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# reset from the top's station, 8.333 - 0.25 - 3.48 share
set_input_delay {*}$outside -max 4.60 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chain outputs, 8.333 - 0.25 - 1.78 share
set_output_delay {*}$outside -max 6.30 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
