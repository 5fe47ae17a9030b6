create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test_mode selects the test configuration before the first shift and never changes during a test, so it
# is held high. scan_en is left free, so that its move between shift and capture is timed.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at the shift period, 40 - 0.25 - 19.75 share
# shift and capture pulses both come at 40 ns, so the functional ports are timed too

# adc
set_input_delay {*}$outside -max 20.00 [get_ports {adc_data[*] adc_strobe adc_heartbeat}]
set_input_delay {*}$outside -min 0.0 [get_ports {adc_data[*] adc_strobe adc_heartbeat}]

# stream
set_output_delay {*}$outside -max 20.00 [get_ports {stream_data[*] stream_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {stream_data[*] stream_valid}]
set_input_delay {*}$outside -max 20.00 [get_ports stream_ready]
set_input_delay {*}$outside -min 0.0 [get_ports stream_ready]

# configuration bus
set_input_delay {*}$outside -max 20.00 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply}]
set_output_delay {*}$outside -max 20.00 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# reset from the top's station
set_input_delay {*}$outside -max 20.00 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan enable, from the tester through the top's tree
set_input_delay {*}$outside -max 20.00 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# scan chains
set_input_delay {*}$outside -max 20.00 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.00 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
