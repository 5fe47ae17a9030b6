source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input place] both
set block [ord::get_db_block]
need_file $sdc_file
read_sdc $sdc_file
set_corner_rc
set_dont_use $dont_use
set reports [file join $build reports]

# port buffers
buffer_ports

# clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so every leaf cluster is kept to 8 sinks and
# the trunk is buffered every 100 um. The clock gates' outputs get trees of their own under the same
# limits. Dummy loads are left out because the tree builder finds no master for them with two corners.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
report_run "cts: tree" $start

# The port budgets count from the registers' mean clock arrival, which the SDC finds only once the
# tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# registers behind an SRAM
# The tree builder moves a branch buffer that would fall on an SRAM to the macro's edge, and a register
# that it drives on the far side is then reached only around the macro (0.21 pF of wire and 183 ps of
# clock slew at typical on the first routed partition, against 150 ps). Such registers get a buffer
# of their own beside them.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_boxes [lmap inst [macros_of RM_IHPSG13_*] {$inst getBBox}]

proc crosses_sram {x0 y0 x1 y1} {
  global sram_boxes
  foreach box $sram_boxes {
    if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax]
        && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# both L-shaped routes between the pins cross an SRAM
proc behind_sram {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {([crosses_sram $x0 $y0 $x1 $y0] || [crosses_sram $x1 $y0 $x1 $y1])
    && ([crosses_sram $x0 $y0 $x0 $y1] || [crosses_sram $x0 $y1 $x1 $y1])}]
}

set behind 0
foreach buffer [get_cells -quiet {clkbuf* delaybuf*}] {
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  set from [pin_centre [sta::sta_to_db_pin $output]]
  set loads {}
  set x_sum 0
  set y_sum 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set sink [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)} [$sink getName]] || [[$sink getMaster] isBlock]} {
      continue
    }
    set to [pin_centre $iterm]
    if {[behind_sram $from $to]} {
      lappend loads $pin
      set x_sum [expr {$x_sum + [lindex $to 0]}]
      set y_sum [expr {$y_sum + [lindex $to 1]}]
    }
  }
  if {[llength $loads] > 0} {
    set location [list [microns [expr {$x_sum / [llength $loads]}]] [microns [expr {$y_sum / [llength $loads]}]]]
    puts "cts: [llength $loads] clock pins behind an SRAM from [get_full_name $buffer] get a buffer at $location"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
      -buffer_name clkbuf_behind -net_name clknet_behind
    incr behind
  }
}
puts "cts: $behind clock buffers beside registers behind an SRAM"

detailed_placement
estimate_parasitics -placement
report_stage_timing "cts: before repair"

# setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_run "cts: setup repair" $start
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
report_run "cts: hold repair" $start

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts
report_clock_arrivals cts
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes slow > [file join $reports cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes fast > [file join $reports cts_hold.rpt]
report_design_area
puts [format "cts: utilization %.2f%%, %d instances" [utilization] [llength [$block getInsts]]]

write_db [stage_output cts]
report_run cts $start
