create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# shift mode holds both test inputs high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# functional inputs reach only scan muxes and clock-gate enables, which scan_en overrides while the chains
# shift, so they are held to leave the scan path as the only timed path
set_case_analysis 0 [get_ports {adc_data[*] adc_strobe adc_heartbeat}]
set_case_analysis 0 [get_ports {stream_ready cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and outputs
# half of the 40 ns shift period is left to the partition, the other half to the tester and the top's
# wires from the east pins
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# functional outputs are not strobed while the chains shift
set_false_path -to [get_ports {stream_data[*] stream_valid cfg_ack cfg_rdata[*]}]
