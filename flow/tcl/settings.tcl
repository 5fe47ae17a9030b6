set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
if {$level ni {zs_part zs_core}} {
  error "LEVEL must be zs_part or zs_core, not $level"
}
set build [file join $root build $level]
file mkdir [file join $build reports]

set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

# level plan
if {$level eq "zs_part"} {
  set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
  set signal_layers Metal2-Metal5
  set max_signal_layer Metal5
  set chains {clk 6}
  set scan_first 0
} else {
  set srams {RM_IHPSG13_2P_512x32_c2_bm_bist}
  set signal_layers Metal2-TopMetal1
  set max_signal_layer TopMetal1
  set chains {clk 3 pclk 1}
  set scan_first 24
}
set max_chain_length 1000
set io_vertical Metal2
set io_horizontal Metal3

# grid
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42
set pin_pitch [expr {2 * $track_x}]
set halo 2.0

# partition plan
# the outline of release 1.2 stays, and the cells of 2.1 fill it to the plan's share at the floorplan
set part_die_width 1190.0
set part_rows 242
set target_utilization 0.65
set pedestal_channel_rows 16

# strip plan
set north_margin 35.0
set south_strip 330.0
set channel_max 30.0
set margin_west [expr {42 * $track_x}]

# planned edge of every port
if {$level eq "zs_part"} {
  set port_edges {
    north {adc_data* adc_strobe adc_heartbeat}
    south {clk rst_n stream_* cfg_* scan_en test_mode scan_in* scan_out*}
  }
} else {
  set port_edges {
    north {adc_data* adc_strobe adc_heartbeat cal_in_*}
    south {link_* cal_out_*}
    east {paddr* psel penable pwrite pwdata* prdata* pready pslverr rst_n preset_n scan_en test_mode scan_in* scan_out*}
    west {clk pclk}
  }
}

# hardened partition views for the top
set part_lef [expr {[info exists ::env(PART_LEF)] ? $::env(PART_LEF) : [file join $root build zs_part zs_part.lef]}]
set part_lib [expr {[info exists ::env(PART_LIB)] ? $::env(PART_LIB) : [file join $root build zs_part zs_part_slow.lib]}]

set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $root constraints ${level}_flow.sdc]}]

proc stage_output {stage} {
  global build
  if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
    return $::env(OUT)
  }
  return [file join $build $stage.odb]
}

proc stage_input {previous} {
  global build
  if {[info exists ::env(IN)] && $::env(IN) ne ""} {
    return $::env(IN)
  }
  return [file join $build $previous.odb]
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "ERROR: missing $path"
    exit 1
  }
}

proc read_physical_libraries {} {
  global platform sram_dir srams level part_lef
  read_lef [file join $platform lef sg13g2_tech.lef]
  read_lef [file join $platform lef sg13g2_stdcell.lef]
  foreach sram $srams {
    read_lef [file join $sram_dir lef $sram.lef]
  }
  if {$level eq "zs_core"} {
    need_file $part_lef
    read_lef $part_lef
  }
}

# slow corner only: every stage here reports setup
proc read_timing_libraries {} {
  global platform sram_dir srams level part_lib
  read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach sram $srams {
    read_liberty [file join $sram_dir lib ${sram}_slow_1p08V_125C.lib]
  }
  if {$level eq "zs_core"} {
    need_file $part_lib
    read_liberty $part_lib
  }
}

# slow and fast, each with its own SRAM and partition views, for the stages from the clock tree on
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_libraries {} {
  global platform sram_dir srams level part_lib corner_libraries
  define_corners {*}[dict keys $corner_libraries]
  dict for {corner names} $corner_libraries {
    lassign $names stdcell suffix
    read_liberty -corner $corner [file join $platform lib $stdcell.lib]
    foreach sram $srams {
      read_liberty -corner $corner [file join $sram_dir lib ${sram}_$suffix.lib]
    }
    if {$level eq "zs_core"} {
      set view [string map [list _slow.lib _$corner.lib] $part_lib]
      need_file $view
      read_liberty -corner $corner $view
    }
  }
}

proc read_stage_database {path {corners single}} {
  need_file $path
  read_db $path
  if {$corners eq "both"} {
    read_corner_libraries
  } else {
    read_timing_libraries
  }
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# standard cells only: macros, blocks and fill are counted apart
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc utilization {} {
  return [expr {100.0 * ([cell_area] + [macro_area]) / [core_area]}]
}

proc report_run {stage start} {
  set peak unknown
  set status [open /proc/[pid]/status]
  foreach line [split [read $status] "\n"] {
    if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} {
      set peak [format "%.0f MB" [expr {$kilobytes / 1024.0}]]
    }
  }
  close $status
  puts [format "%s: %d s, peak memory %s" $stage [expr {[clock seconds] - $start}] $peak]
}

# ports of a netlist with split buses carry escaped brackets in their names
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

# Synchronizer first stages: the metastable flop of every zs_sync and zs_reset_sync, found by name and
# by structure (D from a register of another clock, from a tie cell, or from an asynchronous port).
set first_stage_pattern {*sync*meta_q*}
set async_ports [expr {$level eq "zs_core" ? {rst_n preset_n} : {}}]

proc first_stage {inst domain_of} {
  global first_stage_pattern async_ports
  set name [$inst getName]
  if {[string match $first_stage_pattern $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] in $async_ports} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 1
    }
    set driver_name [$driver getName]
    if {[dict exists $domain_of $driver_name] && [dict exists $domain_of $name]
        && [dict get $domain_of $driver_name] ne [dict get $domain_of $name]} {
      return 1
    }
  }
  return 0
}

# corner parasitics
# Sign-off extracts at nominal RC and times the slow corner with 1.12 times the capacitance and the fast
# corner with 0.88 times, so the stages scale the platform's wire capacitance and the extracted
# parasitics alike. Weak drivers on the long nets around the pedestal SRAMs make setup sensitive to it.
set corner_capacitance {slow 1.12 fast 0.88}

proc set_corner_rc {} {
  global platform corner_capacitance
  set rc_file [file join $platform setRC.tcl]
  source $rc_file
  set channel [open $rc_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set scaled 0
  dict for {corner factor} $corner_capacitance {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        incr scaled
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        incr scaled
      }
    }
  }
  if {$scaled == 0} {
    error "no layer or wire RC found in $rc_file"
  }
}

# STEM_CORNER.spef for each corner, the nominal one as STEM_typ.spef, read back by corner
# adjust_rc scales the extracted values, not the last adjusted ones.
proc extract_corners {stem} {
  global platform corner_capacitance
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef ${stem}_typ.spef
  dict for {corner factor} $corner_capacitance {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Extraction rewrites the wires it reads and drops the router's patches, so a session that still routes
# or writes the layout extracts a saved copy in a session of its own.
proc extract_apart {odb stem} {
  global root build level
  set script [file join $build objects extract_apart.tcl]
  file mkdir [file dirname $script]
  set channel [open $script w]
  puts $channel "source [file join $root flow tcl settings.tcl]"
  puts $channel "read_stage_database $odb both"
  puts $channel "extract_corners $stem"
  close $channel
  exec env LEVEL=$level openroad -exit -threads [sta::thread_count] $script >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    need_file ${stem}_$corner.spef
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# routing
# Metal2 and Metal3 are held back for pin access, which keeps detailed routing short on this kit.
# Metal3 keeps 60% because every wire into the pedestal channel enters at its east end, where half
# of Metal3 left a few gcells over capacity.
proc set_route_layers {} {
  global signal_layers max_signal_layer level
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15

  # The top keeps all of Metal4. On the clock tree database of the inverter trunk the global route left
  # 15 of the calibration inputs' nets over 1,500 um with 15% held back, 46 with Metal4 held back in the
  # strip alone, and none with all of it.
  if {$level eq "zs_core"} {
    set_global_routing_layer_adjustment Metal4 0.0
  }

  # The top's north margin carries the strobe and heartbeat along the strip on Metal5, as planned,
  # since Metal3 there would double their capacitance. The router prefers the lower layer, so Metal3
  # is taken out of the margin.
  if {$level eq "zs_core"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set part_top 0
    foreach inst [macros_of zs_part] {
      set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
    }
    set_global_routing_region_adjustment \
      [list [microns [$core xMin]] [microns $part_top] [microns [$core xMax]] [microns [$core yMax]]] \
      -layer Metal3 -adjustment 1.0

    # Every write wire of an output SRAM runs along its pin edge to reach its pin, and the gcell row on
    # that edge loses part of its capacity to the macro, so Metal3 there is not held back.
    foreach inst [macros_of RM_IHPSG13_2P_512x32*] {
      set box [$inst getBBox]
      set_global_routing_region_adjustment \
        [list [expr {[microns [$box xMin]] - 20.0}] [expr {[microns [$box yMax]] - 5.0}] \
          [expr {[microns [$box xMax]] + 20.0}] [expr {[microns [$box yMax]] + 20.0}]] \
        -layer Metal3 -adjustment 0.1
    }
  }
}

proc route_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> amount]} {
        incr overflow $amount
      }
    }
    close $channel
  }
  return $overflow
}

# A run that still has violations after 30 iterations is not converging and is stopped.
proc route_detailed {drc_report} {
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
}

# antennas on the routed wires, a few rounds at most
# Every net within 20% of the limit gets a diode, not only those over it. check_antennas leaves out the
# ratio that a cell's LEF gives for its own wiring to the gate, which the kit's deck reads in the GDS:
# about 1 in a standard cell and 20 at an SRAM data input. In route_3's top, a scan flop's D input stood
# at 199.6 here and 200.5 in the deck, and an input of the top's SRAM at 181.2 here and 201.9 there.
# The repair runs against cumulative limits lowered by the margin, which are restored for the check,
# because -ratio_margin of repair_antennas leaves cumulative ratios alone, and they are the only limit
# on this kit's metal layers (an SRAM input at 192.1 of 200 got no diode with a margin of 20).
set antenna_ratio 200
set antenna_margin 20

proc route_antennas {drc_report antenna_report} {
  global antenna_margin
  set limits {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
      set rule [$layer getDefaultAntennaRule]
      set limit [$rule getCAR]
      if {$limit > 0.0} {
        lappend limits $rule $limit
        $rule setCAR [expr {$limit * (1.0 - $antenna_margin / 100.0)}]
      }
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    # repair_antennas gives an unrouted net wires from its global route, which would hide it from the
    # stage's check of the routing
    if {![design_is_routed]} {
      puts "route: nets left unrouted, no antenna repair"
      break
    }
    set diodes [llength [macros_of sg13g2_antennanp]]
    repair_antennas sg13g2_antennanp -iterations 1
    set added [expr {[llength [macros_of sg13g2_antennanp]] - $diodes}]
    puts "route: antenna round $round adds $added diodes within $antenna_margin% of the limit"
    if {$added == 0} {
      break
    }
    global_connect
    route_detailed $drc_report
  }
  foreach {rule limit} $limits {
    $rule setCAR $limit
  }
  set antennas [check_antennas -report_file $antenna_report]
  puts "route: $antennas antenna violations"
  return $antennas
}

# The router writes its report even when it is empty, so a missing one means it never finished.
proc count_markers {report} {
  need_file $report
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# clock tree and routing margins
# Hold lost about 50 ps from global-route to extracted parasitics on the routed partition, so it is
# repaired to 80 ps.
set setup_margin 0.2
set hold_margin 0.08

proc report_stage_timing {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
}

# insertion delay and skew at each corner: every register and SRAM clock pin, then the SRAMs alone
# A pin's arrival at one corner is read from its own path tags, since pin properties give the worst corner.
proc report_clock_arrivals {stage} {
  global build
  sta::worst_slack_cmd max
  set arrivals {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      continue
    }
    set name [get_full_name $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macro_pins $name
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> corner]} {
        set time [expr {[$path arrival] * 1e9}]
        if {![dict exists $arrivals $corner $name] || $time > [dict get $arrivals $corner $name]} {
          dict set arrivals $corner $name $time
        }
      }
    }
    $paths finish
  }

  set table [open [file join $build reports ${stage}_clock_arrivals.tsv] w]
  puts $table "corner\tpin\tarrival_ns"
  dict for {corner pins} $arrivals {
    set times {}
    dict for {name time} $pins {
      puts $table [format "%s\t%s\t%.4f" $corner $name $time]
      lappend times $time
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %s clock arrival at %d pins, min %.3f mean %.3f max %.3f ns, skew %.3f ns" $stage $corner \
      [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    foreach name $macro_pins {
      puts [format "%s: %s clock arrival %.3f ns at %s" $stage $corner [dict get $pins $name] $name]
    }
  }
  close $table
}
