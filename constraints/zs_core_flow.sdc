create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# chains 0 to 26 are clocked by clk and chain 27 by pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# adc on clk
set_input_delay {*}$core_outside -max 3.0 [get_ports {adc_data[*] adc_strobe adc_heartbeat}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_data[*] adc_strobe adc_heartbeat}]

# calibration pass-through on clk
set_input_delay {*}$core_outside -max 3.7 [get_ports {cal_in_data[*] cal_in_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cal_in_data[*] cal_in_valid}]
set_output_delay {*}$core_outside -max 3.7 [get_ports {cal_out_data[*] cal_out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cal_out_data[*] cal_out_valid}]

# link on clk
set_output_delay {*}$core_outside -max 3.3 [get_ports {link_data[*] link_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {link_data[*] link_valid}]
set_input_delay {*}$core_outside -max 3.3 [get_ports link_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports link_ready]

# test inputs on clk, with the tester's window of shift mode
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

# core scan chains on clk
# the flow times them at the core period so that repair fixes hold on the chains, and sign-off times
# them in shift mode too. 2.0 ns in and 3.0 ns out leave about 2.6 ns of wire to the far partition
# beside its station shares.
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# apb and its scan chain on pclk
set_input_delay {*}$apb_outside -max 25.0 [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[27]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[27]}]
set_output_delay {*}$apb_outside -max 25.0 [get_ports {prdata[*] pready pslverr scan_out[27]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {prdata[*] pready pslverr scan_out[27]}]

# resets
# rst_n and preset_n assert asynchronously and leave reset through synchronizers, so they are bounded
# to one core period from a nominal arrival at the edge of their own clock
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports preset_n]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n preset_n}]
# the synchronizers take up the release, so the reset pins have no hold requirement
set_false_path -hold -from [get_ports {rst_n preset_n}]

# clk and pclk crossings
# every crossing passes a two-flop synchronizer or reads a register that is held while the handshake is
# up, so it is bounded to one core period
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the two clocks is kept as on a common edge, because in shift mode the tester runs them in
# phase and a capture cycle pulses both, so repair mends it. The func periods have no common period, so
# the requirement is given as a minimum delay of zero from edge to edge. In func mode it means nothing
# and costs only the buffers.
set_min_delay 0.0 -from [get_clocks clk] -to [get_clocks pclk]
set_min_delay 0.0 -from [get_clocks pclk] -to [get_clocks clk]

# scan_en and test_mode change only in test, where both clocks run at 40 ns. Their paths are bounded to
# the shift period, and the timer adds the clock latency and takes off the uncertainty, which gives the
# required time of shift mode at the partition pins and at the registers of both clocks without treating
# them as core-period paths.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
