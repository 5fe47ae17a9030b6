create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# The tester gives clk and pclk the same edges and pulses both in a capture cycle, so paths between the
# two clocks are timed as within one clock, setup and hold.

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
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# chains 0 to 26 shift on clk and chain 27 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 27} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# the tester drives and strobes every pin within a quarter of the 40 ns shift period, which leaves the
# rest to the wires and the partitions. Shift and capture pulses both come at 40 ns, so the functional
# pins are timed too.

# adc, calibration and link on clk
set_input_delay {*}$core_outside -max 10.0 [get_ports {adc_data[*] adc_strobe adc_heartbeat cal_in_data[*] cal_in_valid link_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {adc_data[*] adc_strobe adc_heartbeat cal_in_data[*] cal_in_valid link_ready}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {cal_out_data[*] cal_out_valid link_data[*] link_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cal_out_data[*] cal_out_valid link_data[*] link_valid}]

# core scan chains on clk
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# apb and its scan chain on pclk
set_input_delay {*}$apb_outside -max 10.0 [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[27]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[27]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[27] prdata[*] pready pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[27] prdata[*] pready pslverr}]

# scan enable on clk
# The tester moves scan_en with its other inputs. The APB chain takes it on pclk, which the tester runs in
# phase with clk, so those paths are timed at the shift period like the rest.
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# resets
# rst_n and preset_n assert asynchronously and leave reset through synchronizers, so they are bounded
# to the functional core period from a nominal arrival at the edge of their own clock. The tester holds
# both high through shift and capture.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports preset_n]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n preset_n}]
# the synchronizers take up the release, so the reset pins have no hold requirement
set_false_path -hold -from [get_ports {rst_n preset_n}]

