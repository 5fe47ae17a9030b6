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
set part_die_width 1190.0
set target_utilization 0.52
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

proc read_stage_database {path} {
  need_file $path
  read_db $path
  read_timing_libraries
}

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
