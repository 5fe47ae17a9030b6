source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input route] both
set block [ord::get_db_block]
need_file $sdc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use
set reports [file join $build reports]

# A net that the repair creates has no wire in the extraction, and with nothing estimated the resizer
# sized its new buffers for pin loads alone (route_3: four pedestal SRAM pins at 0.97 ns after the first
# round). Placement estimates are made first, so that every new or changed net gets a Steiner wire as it
# is made. Each extraction read afterwards replaces them on every routed net.
estimate_parasitics -placement

# post-route ECO
# The routed database is repaired on its own extracted parasitics wherever it misses: a setup or hold
# path, a slew or capacitance limit, or an input port left driving its whole net. Long nets around
# the pedestal SRAMs and the top's output SRAMs can come out of detailed routing slower and heavier
# than global routing foretold (route_2: six pedestal SRAM data inputs at 0.778 ns of slew against
# 0.595, an output SRAM pin at 73.68 fF against 64). The tree stage gives every input a buffer beside
# its pin, but timing repair may take it out again, and the port then carries its net's whole wire
# (route_2: scan_en, 470 um and 12 antenna diodes, straight into three buffers); such a port gets a
# buffer again. Every net whose pins changed or moved loses its wires and is routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Antenna diodes are left out of a port's loads: they sit on the net that they protect.
proc unbuffered_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > 1} {
      lappend found $bterm
    }
  }
  return $found
}

# a buffer just inside the core beside the pin, which takes every load of the port's net
proc buffer_input {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set inset [dbu 3.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==input"]
  puts "finish: [$bterm getName] gets a buffer beside its pin for [llength $loads] loads"
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer -net_name port_net
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Liberty's fanout limit, antenna diodes aside, as sign-off counts it
proc fanout_misses {limit} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend misses [list [$net getName] $loads]
    }
  }
  return [lsort -integer -decreasing -index 1 $misses]
}

# the first violator of a report_check_types section, worst first
proc worst_violator {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> pin limit value slack]} {
      return "$pin $value against $limit"
    }
  }
  return "no pin named"
}

# Setup is repaired to 50 ps, room for the extraction of sign-off, which read route_2's partition 13 ps
# apart from this stage.
set eco_setup_margin 0.05

set_route_layers
set repaired [file join $build finish_repaired.odb]
set drc_report [file join $reports finish_drc.rpt]
set antenna_report [file join $reports finish_antennas.log]
set congestion [file join $reports finish_congestion.rpt]
extract_apart [stage_input route] [file join $build finish_routed]
report_stage_timing "finish: routed"
for {set round 1} {$round <= 2} {incr round} {
  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
  set electrical [electrical_misses]
  set ports [unbuffered_inputs]
  puts [format "finish: before round %d setup WNS %.3f ns, hold WNS %.3f ns, %d slew and capacitance misses, %d unbuffered inputs" \
    $round $setup_wns $hold_wns $electrical [llength $ports]]
  if {$setup_wns >= $eco_setup_margin && $hold_wns >= 0.0 && $electrical == 0 && [llength $ports] == 0} {
    break
  }
  set before [net_signatures]
  global_route -start_incremental
  foreach bterm $ports {
    buffer_input $bterm
  }
  # timing repair would take the port buffers out again
  set port_buffers [get_cells -quiet port_buffer*]
  if {[llength $port_buffers] > 0} {
    set_dont_touch $port_buffers
  }
  report_check_types -max_slew -max_capacitance -violators
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
  # global_connect skips a cell that is still marked, which would leave it without supply
  if {[llength $port_buffers] > 0} {
    unset_dont_touch $port_buffers
  }
  detailed_placement
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "finish: repair round $round reroutes $rerouted nets"
  file delete $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  route_detailed $drc_report
  set antennas [route_antennas $drc_report $antenna_report]
  set markers [count_markers $drc_report]
  puts "finish: repair round $round leaves $markers DRC markers, $antennas antenna violations, overflow [route_overflow $congestion]"
  if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
    puts "ERROR: the repaired routing is not clean"
    exit 1
  }
  write_db $repaired
  extract_apart $repaired [file join $build finish_routed]
  report_stage_timing "finish: repair round $round"
  report_run "finish: repair round $round" $start
}

# fill
# Decap cells carry Metal1 beyond the rails and could touch routed wires, so only plain fill goes in.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

set standard_cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr fill
  } elseif {[$master isBlock]} {
    incr macros
  } else {
    incr standard_cells
  }
}
puts [format "finish: %d standard cells, %d macros, %d fill cells, utilization %.2f%%" \
  $standard_cells $macros $fill [utilization]]
report_design_area

# final extraction
# Each corner is extracted from a saved copy, and the database becomes the stage's output only once it
# meets every limit that sign-off holds it to.
set unchecked [file join $build finish_unchecked.odb]
write_db $unchecked
extract_apart $unchecked [file join $build final]
report_stage_timing finish
report_clock_arrivals finish
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes slow > [file join $reports finish_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes fast > [file join $reports finish_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports finish_electrical.rpt]
report_run "finish: extraction" $start

# final check
set channel [open [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]]
set found [regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $channel] -> max_fanout]
close $channel
if {!$found} {
  puts "ERROR: no default_max_fanout in the standard cells' Liberty"
  exit 1
}
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set fanout [fanout_misses $max_fanout]
puts [format "finish: final extraction setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d slew, %d capacitance and %d fanout misses" \
  $setup_wns $hold_wns $slew_misses $capacitance_misses [llength $fanout]]
set misses {}
if {$setup_wns < 0.0} {
  lappend misses [format "setup at the slow corner, WNS %.3f ns" $setup_wns]
}
if {$hold_wns < 0.0} {
  lappend misses [format "hold at the fast corner, WNS %.3f ns" $hold_wns]
}
if {$slew_misses > 0} {
  lappend misses "slew at $slew_misses pins, worst [worst_violator -max_slew]"
}
if {$capacitance_misses > 0} {
  lappend misses "capacitance at $capacitance_misses pins, worst [worst_violator -max_capacitance]"
}
if {[llength $fanout] > 0} {
  lappend misses "fanout of $max_fanout on [llength $fanout] nets, worst [join [lindex $fanout 0] { with }] loads"
}
if {[llength $misses] > 0} {
  puts "ERROR: the final extraction misses [join $misses {; }], see $unchecked"
  exit 1
}

# final views
set final_odb [stage_output final]
set final_def [file join $build final.def]
set final_verilog [file join $build final.v]
set final_gds [file join $build final.gds]
file rename -force $unchecked $final_odb
write_def $final_def
write_verilog -remove_cells $fill_cells $final_verilog
report_run "finish: database" $start

# stream
# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written for that
# folder, with the build link resolved in both.
set stream_def [file normalize $final_def]
set lefs [list [file join $platform lef sg13g2_tech.lef] [file join $platform lef sg13g2_stdcell.lef]]
set gds_files [list [file join $platform gds sg13g2_stdcell.gds]]
foreach sram $srams {
  lappend lefs [file join $sram_dir lef $sram.lef]
  lappend gds_files [file join $sram_dir gds $sram.gds]
}
if {$level eq "zs_core"} {
  lappend lefs $part_lef
  lappend gds_files [file join $root build zs_part final.gds]
}
foreach path $gds_files {
  need_file $path
}
set technology [file join $build objects klayout_final.lyt]
file mkdir [file dirname $technology]
exec $::env(PYTHON_EXE) [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform sg13g2.lyt] --output $technology --lef-files {*}$lefs \
  --reference-dir [file dirname $stream_def] --map-files [file join $platform sg13g2.map]

# The SRAM views hold empty placeholder cells, which are allowed to stay empty.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete $final_gds
exec klayout -zz -rd design_name=$level -rd in_def=$stream_def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$final_gds -rd tech_file=$technology -rd layer_map= \
  -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stderr
need_file $final_gds

# without the stream's dates a rebuild gives the same bytes
exec python3 [file join $root scripts gds_undate.py] $final_gds >@ stdout 2>@ stderr
report_run finish $start
