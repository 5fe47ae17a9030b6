source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
set input [expr {[info exists ::env(IN)] && $::env(IN) ne "" ? $::env(IN) : [file join $build synth.v]}]
need_file $input
if {[file extension $input] eq ".odb"} {
  read_stage_database $input
} else {
  read_physical_libraries
  read_timing_libraries
  read_verilog $input
  link_design $level
}
set block [ord::get_db_block]

puts [format "netlist: %d instances, standard cells %.1f um2 after synthesis" [llength [$block getInsts]] [cell_area]]

# netlist clean-up
remove_buffers
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# scan_replace crashes on IHP once the power grid exists, so the flops are swapped here.
scan_replace
puts [format "netlist: %d instances, standard cells %.1f um2 without synthesis buffers, with ties and scan flops" \
  [llength [$block getInsts]] [cell_area]]

if {$level eq "zs_part"} {
  # partition outline from area
  set die_width $part_die_width
  set margin_x [expr {10 * $site_width}]
  set margin_y $row_height
  set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set cells [cell_area]
  set macros [macro_area]
  set core_height [expr {$part_rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  puts [format "outline: cells %.1f um2 + macros %.1f um2 = %.1f um2" $cells $macros [expr {$cells + $macros}]]
  puts [format "outline: core width %.2f um, %d rows of %.2f um = %.2f um, plan %.0f%%" \
    $core_width $part_rows $row_height $core_height [expr {100.0 * $target_utilization}]]
  puts [format "outline: die %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height [expr {100.0 * ($cells + $macros) / ($core_width * $core_height)}]]
  set core_x0 $margin_x
  set core_y0 $margin_y
} else {
  # strip outline from the partition
  set parts {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      puts "ERROR: no instance u_part$index"
      exit 1
    }
    lappend parts $inst
  }
  set part_master [[lindex $parts 0] getMaster]
  set part_width [microns [$part_master getWidth]]
  set part_height [microns [$part_master getHeight]]

  # west margin and channel keep every partition origin on the 0.48 um track grid
  set channel [expr {floor(($part_width + $channel_max) / $track_x) * $track_x - $part_width}]
  set die_width [expr {2 * $margin_west + 4 * $part_width + 3 * $channel}]
  set die_height [expr {$north_margin + $part_height + $south_strip}]
  puts [format "outline: 4 x %.2f um + 3 x %.2f um channels + 2 x %.2f um = %.2f um wide" \
    $part_width $channel $margin_west $die_width]
  puts [format "outline: %.2f um strip + %.2f um partition + %.2f um margin = %.2f um high" \
    $south_strip $part_height $north_margin $die_height]
  set core_x0 [expr {8 * $site_width}]
  set core_y0 $row_height
  set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers

proc keep_out {inst halo} {
  set box [$inst getBBox]
  set block [ord::get_db_block]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]
}

proc place_pins {names layer edge start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    if {$edge eq "north"} {
      set location [list $position $die_height]
    } elseif {$edge eq "south"} {
      set location [list $position 0]
    } elseif {$edge eq "east"} {
      set location [list $die_width $position]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# ports matching each pattern in turn, buses in bit order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_full_name $port]
    }
    if {[llength $matched] == 0} {
      puts "ERROR: no port matches $pattern"
      exit 1
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

if {$level eq "zs_part"} {
  set pedestal [macros_of RM_IHPSG13_1P_256x48*]
  set ring [macros_of RM_IHPSG13_2P_512x16*]
  if {[llength $pedestal] != 2 || [llength $ring] != 1} {
    puts "ERROR: expected two pedestal SRAMs and one cluster SRAM, found [llength $pedestal] and [llength $ring]"
    exit 1
  }
  if {[string match *high* [[lindex $pedestal 0] getName]] && [string match *low* [[lindex $pedestal 1] getName]]} {
    set pedestal [lreverse $pedestal]
  }

  # pedestal pair, pins facing
  # The SRAM pins lie on the south edge of the LEF, so MX turns them north and R0 keeps them south.
  # The channel is a whole number of rows clear of both halos, for the pedestal logic.
  set pedestal_height [microns [[[lindex $pedestal 0] getMaster] getHeight]]
  set channel_row0 [expr {int(ceil(($pedestal_height + $halo) / $row_height))}]
  set upper_y [expr {$core_y0 + ($channel_row0 + $pedestal_channel_rows) * $row_height + $halo}]
  place_macro -macro_name [[lindex $pedestal 0] getName] -location [list $core_x0 $core_y0] -orientation MX -exact
  place_macro -macro_name [[lindex $pedestal 1] getName] -location [list $core_x0 $upper_y] -orientation R0 -exact
  puts [format "macros: pedestal channel %d rows (%.2f um) between pin edges" $pedestal_channel_rows [expr {$upper_y - $core_y0 - $pedestal_height}]]

  # cluster SRAM, pins north
  set ring_width [microns [[[lindex $ring 0] getMaster] getWidth]]
  place_macro -macro_name [[lindex $ring 0] getName] -location [list [expr {$core_x1 - $ring_width}] $core_y0] -orientation MX -exact

  set macros [concat $pedestal $ring]

  # north edge, channel c over its own eighth
  set eighth [expr {$die_width / 8.0}]
  set adc_pitch [expr {5 * $track_x}]
  for {set channel 0} {$channel < 8} {incr channel} {
    set first [snap [expr {($channel + 0.5) * $eighth - 4.5 * $adc_pitch}] $track_x]
    set bits {}
    for {set bit [expr {10 * $channel}]} {$bit < 10 * $channel + 10} {incr bit} {
      lappend bits "adc_data\[$bit\]"
    }
    place_pins $bits $io_vertical north $first $adc_pitch
  }
  set centre [snap [expr {$die_width / 2.0}] $track_x]
  place_pins {adc_strobe adc_heartbeat} $io_vertical north [expr {$centre - $track_x}] $pin_pitch

  # south edge, between the pedestal pair and the cluster SRAM
  # clk sits at the same offset in every partition, where the top's H-tree lands.
  set gap_x0 [expr {[microns [[[lindex $pedestal 0] getBBox] xMax]] + $halo}]
  set gap_x1 [expr {[microns [[[lindex $ring 0] getBBox] xMin]] - $halo}]
  set clock_x [snap [expr {($gap_x0 + $gap_x1) / 2.0}] $track_x]
  place_pins clk $io_vertical south $clock_x $pin_pitch
  set west [ports stream_data* stream_valid stream_ready]
  place_pins $west $io_vertical south [expr {$clock_x - (1 + [llength $west]) * $pin_pitch}] $pin_pitch
  set east [ports rst_n cfg_* scan_en test_mode scan_in* scan_out*]
  place_pins $east $io_vertical south [expr {$clock_x + 2 * $pin_pitch}] $pin_pitch
} else {
  # partitions, north-aligned
  set part_y [expr {$die_height - $north_margin - $part_height}]
  set index 0
  foreach inst $parts {
    set x [expr {$margin_west + $index * ($part_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
    incr index
  }
  set centre [expr {$die_width / 2.0}]

  # output buffer SRAMs either side of the link pins
  # The first by name holds the queues of u_part0 and u_part1, so it goes west.
  set south_pins [ports cal_out_data* cal_out_valid link_ready link_valid link_data*]
  set south_span [expr {([llength $south_pins] - 1) * $pin_pitch}]
  set buffers [macros_of RM_IHPSG13_2P_512x32*]
  if {[llength $buffers] != 2} {
    puts "ERROR: expected two output buffer SRAMs, found [llength $buffers]"
    exit 1
  }
  set buffer_width [microns [[[lindex $buffers 0] getMaster] getWidth]]
  set buffer_gap [expr {$south_span + 40.0}]
  place_macro -macro_name [[lindex $buffers 0] getName] -orientation MX -exact \
    -location [list [expr {$centre - $buffer_gap / 2 - $buffer_width}] $core_y0]
  place_macro -macro_name [[lindex $buffers 1] getName] -orientation MX -exact \
    -location [list [expr {$centre + $buffer_gap / 2}] $core_y0]

  set macros [concat $parts $buffers]

  # power-only channels
  # The central channel stays open for the calibration bus and its buffers.
  foreach index {0 2} {
    set box [[lindex $parts $index] getBBox]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + [dbu $channel]}] [$box yMax]
  }

  # north edge, straight above each partition pin
  set part_adc [$part_master findMTerm {adc_data[0]}]
  if {$part_adc eq "NULL"} {
    puts "ERROR: the partition view has no adc_data pins"
    exit 1
  }
  set index 0
  foreach inst $parts {
    set origin [microns [lindex [$inst getLocation] 0]]
    for {set bit 0} {$bit < 80} {incr bit} {
      set mterm [$part_master findMTerm "adc_data\[$bit\]"]
      set box [$mterm getBBox]
      set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pins [list "adc_data\[[expr {80 * $index + $bit}]\]"] $io_vertical north $x 0
    }
    incr index
  }
  set centre_track [snap $centre $track_x]
  place_pins {adc_strobe adc_heartbeat} $io_vertical north [expr {$centre_track - $pin_pitch}] [expr {2 * $pin_pitch}]
  set cal_in [ports cal_in_data* cal_in_valid]
  place_pins $cal_in $io_vertical north [expr {$centre_track - 3 * $pin_pitch - ([llength $cal_in] - 1) * $pin_pitch}] $pin_pitch

  # south centre
  place_pins $south_pins $io_vertical south [snap [expr {$centre - $south_span / 2}] $track_x] $pin_pitch

  # east edge, in the strip
  set east [ports scan_out* scan_in* scan_en test_mode rst_n preset_n pslverr pready prdata* pwdata* pwrite penable psel paddr*]
  set east_pitch [expr {2 * $track_y}]
  place_pins $east $io_horizontal east [snap [expr {$core_y0 + 20.0}] $track_y] $east_pitch

  # west edge, clocks at strip height
  set strip_middle [snap [expr {$part_y / 2.0}] $track_y]
  place_pins {clk} $io_horizontal west $strip_middle 0
  place_pins {pclk} $io_horizontal west [expr {$strip_middle - 20 * $track_y}] 0
}

# keep-outs
foreach inst $macros {
  keep_out $inst $halo
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Row pieces beside the outer partitions are too narrow to use, and the grid cannot reach them.
set narrow 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < 20.0} {
    odb::dbRow_destroy $row
    incr narrow
  }
}
puts "floorplan: $narrow row pieces under 20 um removed"

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro: %-24s %-34s at (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  puts "ERROR: ports without a planned place: $unplaced"
  exit 1
}

puts [format "floorplan: die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f)" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  [cell_area] [macro_area] [core_area] [utilization]]

write_db [stage_output floorplan]
report_run floorplan $start
