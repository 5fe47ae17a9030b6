source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input cts] both
set block [ord::get_db_block]
need_file $sdc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use
set mutate [expr {[info exists ::env(MUTATE)] ? $::env(MUTATE) : ""}]
set reports [file join $build reports]
if {$mutate ne ""} {
  set reports [file join $reports mutated]
  file mkdir $reports
}

# SRAM clearance
# A standard cell's NWell reaches 0.24 um past its edge and the 2P SRAM's column control NWell lies on
# the macro's edge, so a cell at the halo leaves 1.79 um of PWell against the 1.8 um of NW.b1. The
# keep-out beside every SRAM grows by one site, and the cells there move out.
set clearance [dbu [expr {$halo + $site_width}]]
foreach inst [macros_of RM_IHPSG13_*] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + [dbu $halo]}]
}

# antenna diodes at the SRAM inputs
# check_antennas leaves out the ratio that an SRAM's LEF gives for its own wiring from an input pin to the
# gate (ANTENNAMAXAREACAR), which the kit's deck reads in the GDS: 20 on a data input, up to 82 on an
# address input. Inputs whose own ratio is beyond the margin of the antenna repair after detailed
# routing get a diode beside the pin. Nets from a tie cell are left alone, since the tie cell's
# diffusion protects them.
set own_ratio {}
foreach sram $srams {
  set channel [open [file join $sram_dir lef $sram.lef]]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set pin_name $pin
    } elseif {[regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line -> ratio]
              && (![dict exists $own_ratio $sram $pin_name] || $ratio > [dict get $own_ratio $sram $pin_name])} {
      dict set own_ratio $sram $pin_name $ratio
    }
  }
  close $channel
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_diodes 0
foreach inst [macros_of RM_IHPSG13_*] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $own_ratio $master_name $pin]
        || [dict get $own_ratio $master_name $pin] <= $antenna_ratio * $antenna_margin / 100.0} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$diode_master getWidth] / 2}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      set y [expr {[$box yMin] - [dbu [expr {$halo + $row_height}]] - $clearance}]
    } else {
      set y [expr {[$box yMax] + [dbu $halo] + $clearance}]
    }
    set diode [odb::dbInst_create $block $diode_master antenna_sram_$sram_diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr sram_diodes
  }
}
puts "route: $sram_diodes antenna diodes beside SRAM inputs"
detailed_placement

# MUTATE=overflow takes Metal3 and Metal5 out of a band across the middle of the core, so that no
# net can cross it and the gate below must refuse the global route.
if {$mutate eq "overflow"} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach layer {Metal3 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {$middle - [dbu 5.0]}] [$core yMin] [expr {$middle + [dbu 5.0]}] [$core yMax]
  }
}

# global route
# At the top every clock net that reaches no register clock pin, the trunk and H among them, is held to
# Metal4 and above, where the trunk's spacing rule applies. Left free, the trunk took Metal3.
set_route_layers
if {$level eq "zs_core"} {
  set_routing_layers -signal $signal_layers -clock Metal4-$max_signal_layer

  # The gcell row along the output SRAMs' pin edge carries their read data, the trunk's arms at double
  # spacing and the strip's buses, and with the spares it overflowed by one track. Metal3 and Metal5 are
  # not held back there.
  foreach inst [macros_of RM_IHPSG13_2P_512x32*] {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr {[microns [$box xMin]] - 20.0}] [expr {[microns [$box yMax]] - 5.0}] \
        [expr {[microns [$box xMax]] + 20.0}] [expr {[microns [$box yMax]] + 20.0}]] \
      -layer Metal5 -adjustment 0.0
    set_global_routing_region_adjustment \
      [list [expr {[microns [$box xMin]] - 20.0}] [expr {[microns [$box yMax]] - 5.0}] \
        [expr {[microns [$box xMax]] + 20.0}] [expr {[microns [$box yMax]] + 20.0}]] \
      -layer Metal3 -adjustment 0.0
  }
}
pin_access
set congestion [file join $reports route_congestion.rpt]

# At the top, repair can put a buffer of a net that passes a partition at a Steiner point inside it, 460 um
# from the nearest row, beyond the legalizer's default reach.
proc route_incremental {congestion} {
  global level
  file delete $congestion
  global_route -start_incremental
  if {$level eq "zs_core"} {
    detailed_placement -max_displacement {1000 500}
  } else {
    detailed_placement
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
}

file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage_timing "route: global route"
report_run "route: global route" $start

# Repair moves a few cells and clears a few gcells at most, so a route that starts far over capacity
# is stopped here.
set overflow [route_overflow $congestion]
puts "route: global route overflow $overflow"
if {$overflow > 100} {
  write_db [file join $reports route_grt_failed.odb]
  puts "ERROR: global route overflow $overflow, too far over capacity to repair"
  exit 1
}

# repair on global-route parasitics
# The margins cover the SRAM outputs' 64 fF limit, which detailed routing overran by a quarter.
repair_design -cap_margin 25 -slew_margin 20
route_incremental $congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
route_incremental $congestion
estimate_parasitics -global_routing
report_stage_timing "route: repair"
puts "route: global route overflow [route_overflow $congestion] after repair"

# The incremental routes of the repair can leave a gcell or two over capacity, which a full route of the
# repaired netlist clears (at the top a calibration input's buffer in the north margin took a gcell that a
# partition's edge closes).
if {[route_overflow $congestion] > 0} {
  file delete $congestion
  global_route -allow_congestion -congestion_report_file $congestion
  estimate_parasitics -global_routing
  report_stage_timing "route: full route after repair"
  puts "route: global route overflow [route_overflow $congestion] after a full route"
}
report_run "route: repair" $start

# antennas ahead of detailed routing
# The repair can leave the global route cleared (seen at the top in a trial with its clock nets held to
# upper layers), and then the design is routed again incrementally.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect
if {![grt::have_routes]} {
  route_incremental $congestion
}

# gate to detailed routing
# The antenna diodes load the nets that they protect and can take the last of a short hold path's
# margin, so hold may miss by up to 30 ps here: the finish stage repairs it on the extracted wires.
estimate_parasitics -global_routing
# MUTATE=late asks 2 ns more of every setup path here, which the gate below must refuse.
if {$mutate eq "late"} {
  set_clock_uncertainty -setup 2.0 [all_clocks]
}
set overflow [route_overflow $congestion]
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
report_stage_timing "route: global route repaired"
puts [format "route: global route overflow %d, utilization %.2f%%" $overflow [utilization]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes slow > [file join $reports route_grt_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes fast > [file join $reports route_grt_hold.rpt]
# At the top, two tracks over capacity stay in one gcell on the output SRAM's pin edge, where its pins,
# their ties and the long Metal5 runs along the edge meet. A full route and wider bands of free Metal3 and
# Metal5 left 2 and 6 there, and detailed routing takes them.
set overflow_allowed [expr {$level eq "zs_core" ? 2 : 0}]
if {$overflow > $overflow_allowed || $setup_wns < -0.1 || $hold_wns < -0.03} {
  write_db [file join $reports route_grt_failed.odb]
  puts [format "ERROR: global route not ready for detailed routing (overflow %d, setup WNS %.3f ns, hold WNS %.3f ns)" \
    $overflow $setup_wns $hold_wns]
  exit 1
}
report_run "route: global route judged" $start

# detailed route
set drc_report [file join $reports route_drc.rpt]
set antenna_report [file join $reports route_antennas.log]
route_detailed $drc_report
report_run "route: detailed route" $start
set antennas [route_antennas $drc_report $antenna_report]
set markers [count_markers $drc_report]
puts "route: $markers DRC markers, $antennas antenna violations"
report_design_area

# routed timing on extracted parasitics
set unchecked [file join $build route_unchecked.odb]
write_db $unchecked
extract_apart $unchecked [file join $build route]
report_stage_timing "route: extracted"
report_run route $start

# The database takes the stage's name only once it is clean.
if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
  puts "ERROR: routing left $markers DRC markers and $antennas antenna violations, see $unchecked"
  exit 1
}
file rename -force $unchecked [stage_output route]
