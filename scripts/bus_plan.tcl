set env(LEVEL) zs_core
source [file join [file dirname [info script]] .. flow tcl settings.tcl]

set inputs [expr {[info exists ::env(INPUTS)] && $::env(INPUTS) ne "" ? $::env(INPUTS) : "routed"}]
if {$inputs ni {routed placed}} {
  puts "ERROR: INPUTS must be routed or placed, not $inputs"
  exit 2
}
set database [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) :
  [file join $build [expr {$inputs eq "routed" ? "final.odb" : "place.odb"}]]}]
set out [expr {[info exists ::env(OUT)] && $::env(OUT) ne "" ? $::env(OUT) : [file join $root build flat_timing $inputs]}]
file mkdir $out

read_stage_database $database
set block [ord::get_db_block]
puts "bus plan: $database ($inputs)"

# a damaged copy for the failure check
if {[info exists ::env(MUTATE)] && $::env(MUTATE) eq "cut"} {
  [[$block findInst u_part2] findITerm cfg_req] disconnect
  puts "bus plan: u_part2/cfg_req disconnected"
}

# wires by layer
# A routed database gives its own wires. A placed one is routed globally here, with the adjustments of
# the placement stage, and the guides stand in for the wires.
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$inputs eq "routed" && $wired == 0} {
  puts "ERROR: $database holds no routed wires"
  exit 1
}
if {$inputs eq "placed"} {
  source [file join $platform setRC.tcl]
  set_routing_layers -signal $signal_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
  global_route -allow_congestion
}

proc clean {name} {
  return [string map {\\ {}} $name]
}

proc point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc port_point {bterm} {
  lassign [$bterm getFirstPinLocation] ok x y
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc repeater {master} {
  return [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
}

proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isSegment]} {
          dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  return [dict map {layer length} $lengths {microns $length}]
}

# bus ends
proc ports_named {names} {
  global block
  set found {}
  foreach name $names {
    set bterm [find_port $name]
    if {$bterm eq "NULL"} {
      puts "ERROR: no port $name"
      exit 1
    }
    lappend found [list port $bterm]
  }
  return $found
}

proc ports_matching {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [clean [$bterm getName]]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc part_pins {part patterns} {
  global block
  set inst [$block findInst $part]
  if {$inst eq "NULL"} {
    puts "ERROR: no instance $part"
    exit 1
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set name [clean [[$iterm getMTerm] getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list pin $iterm]
        break
      }
    }
  }
  return $found
}

proc register_outputs {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [clean [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [sequential [$inst getMaster]]} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
          lappend found [list pin $q]
        }
        break
      }
    }
  }
  return $found
}

proc end_key {kind object} {
  if {$kind eq "port"} {
    return [clean [$object getName]]
  }
  return "[clean [[$object getInst] getName]]/[clean [[$object getMTerm] getName]]"
}

# A sink is a named partition pin or port, or the data pin of a register or macro matched by name.
proc sink_set {ends} {
  set keys {}
  foreach end $ends {
    dict set keys [end_key {*}$end] 1
  }
  return $keys
}

proc is_sink {sinks patterns kind object} {
  if {[dict exists $sinks [end_key $kind $object]]} {
    return 1
  }
  if {$kind eq "port"} {
    return 0
  }
  set inst [$object getInst]
  set name [clean [$inst getName]]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      if {[$master isBlock] || ([sequential $master] && $pin eq "D")} {
        return 1
      }
    }
  }
  return 0
}

# Forward from one source through logic and through the station registers. Each reached sink keeps
# the path that reached it first, which has the fewest cells, and no path passes a register twice.
proc trace {source sinks sink_patterns stations} {
  lassign $source kind object
  if {$kind eq "port"} {
    set net [$object getNet]
    set start [port_point $object]
  } else {
    set net [$object getNet]
    set start [point $object]
  }
  set reached {}
  if {$net eq "NULL"} {
    return {}
  }
  set queue [list [list $net 0 $start {}]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue state]
    lassign $state net stage from hops
    set key "[$net getId]/$stage"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach bterm [$net getBTerms] {
      set sink [end_key port $bterm]
      if {[$bterm getIoType] eq "OUTPUT" && ![dict exists $reached $sink] && [is_sink $sinks $sink_patterns port $bterm]} {
        dict set reached $sink [list $sink $stage [concat $hops [list [list $net $from [port_point $bterm] {}]]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set to [point $iterm]
      set hop [list $net $from $to $inst]
      if {[is_sink $sinks $sink_patterns pin $iterm]} {
        set sink [end_key pin $iterm]
        if {![dict exists $reached $sink]} {
          dict set reached $sink [list $sink $stage [concat $hops [list $hop]]]
        }
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      if {[sequential $master]} {
        if {[[$iterm getMTerm] getName] ne "D" || $stage >= 6 || $inst in [lmap passed $hops {lindex $passed 3}]} {
          continue
        }
        set name [clean [$inst getName]]
        foreach pattern $stations {
          if {[string match $pattern $name]} {
            set q [$inst findITerm Q]
            if {$q ne "NULL" && [$q getNet] ne "NULL"} {
              lappend queue [list [$q getNet] [expr {$stage + 1}] [point $q] [concat $hops [list $hop]]]
            }
            break
          }
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $stage [point $output] [concat $hops [list $hop]]]
        }
      }
    }
  }
  return [dict values $reached]
}

# buses
# Each trace names its sources, its sinks (ends, and instance patterns whose registers or macros end
# it), the registers that it may pass as stations, and whether its far end registers the data.
set traces {}
proc bus_trace {bus direction sources sink_ends sink_patterns stations captured} {
  global traces
  lappend traces [list $bus $direction $sources $sink_ends $sink_patterns $stations $captured]
}

set parts {u_part0 u_part1 u_part2 u_part3}
foreach index {0 1 2 3} {
  set part [lindex $parts $index]
  set bits {}
  for {set bit [expr {80 * $index}]} {$bit < 80 * ($index + 1)} {incr bit} {
    lappend bits "adc_data\[$bit\]"
  }
  bus_trace adc_$part in [ports_named $bits] [part_pins $part {adc_data*}] {} {} 1
  bus_trace stream_$part out [part_pins $part {stream_data* stream_valid}] {} {u_outbuf.*} [list u_station$index.*] 1
  bus_trace stream_$part ready [register_outputs [list u_station$index.* u_outbuf.*]] [part_pins $part stream_ready] {} {} 1
  bus_trace cfg_$part out [register_outputs {u_apb.*}] [part_pins $part {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_apply}] \
    {} {u_cfgbus.*} 1
  bus_trace cfg_$part back [part_pins $part {cfg_ack cfg_rdata*}] {} {u_apb.*} {u_cfgbus.*} 1
  bus_trace reset_$part in [register_outputs {u_reset_sync.sync_q*}] [part_pins $part rst_n] {} {reset_*} 1
  set scan_in {}
  set scan_out {}
  for {set chain [expr {6 * $index}]} {$chain < 6 * ($index + 1)} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  bus_trace scan_$part in [ports_named $scan_in] [part_pins $part {scan_in*}] {} {} 1
  bus_trace scan_$part out [part_pins $part {scan_out*}] [ports_named $scan_out] {} {} 0
}
bus_trace strobe in [ports_named {adc_strobe adc_heartbeat}] \
  [concat {*}[lmap part $parts {part_pins $part {adc_strobe adc_heartbeat}}]] {} {} 1
bus_trace reset_top in [register_outputs {u_reset_sync.sync_q*}] {} {reset_top_local_n*} {reset_*} 1
bus_trace calibration in [ports_matching cal_in_*] [ports_matching cal_out_*] {} {u_calpipe.*} 0
bus_trace link out [register_outputs {u_merge.*}] [concat [ports_matching link_data*] [ports_named link_valid]] {} {} 0
bus_trace link ready [ports_named link_ready] {} {u_merge.*} {} 1

# trace and record
set bits_file [open [file join $out bus_bits.tsv] w]
puts $bits_file "bus\tdirection\tsink\tsource\tstages\tlatency\tlength_um\tmost_repeaters\tstations\tsegments_um"
set cells_file [open [file join $out bus_cells.tsv] w]
puts $cells_file "bus\tdirection\trole\tinstance\tmaster\tx_um\ty_um"
set layers_file [open [file join $out bus_layers.tsv] w]
puts $layers_file "bus\tlayer\tlength_um"
set failures 0
set bus_nets {}
set recorded_cells {}

proc role {master} {
  if {[sequential $master]} {
    return station
  }
  if {[repeater $master]} {
    return repeater
  }
  return logic
}

proc record_cell {bus direction inst} {
  global cells_file recorded_cells
  set name [clean [$inst getName]]
  if {[dict exists $recorded_cells $bus/$direction/$name]} {
    return
  }
  dict set recorded_cells $bus/$direction/$name 1
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $cells_file [join [list $bus $direction [role $master] $name [$master getName] [format %.1f $x] [format %.1f $y]] "\t"]
}

foreach entry $traces {
  lassign $entry bus direction sources sink_ends sink_patterns stations captured
  set sinks [sink_set $sink_ends]
  if {[llength $sources] == 0} {
    puts "FAIL: $bus $direction has no sources"
    incr failures
    continue
  }

  # into each sink the path with the fewest stations, and of those the longest
  set best {}
  set most {}
  foreach source $sources {
    set source_name [end_key {*}$source]
    foreach found [trace $source $sinks $sink_patterns $stations] {
      lassign $found sink stage hops
      set length 0.0
      foreach hop $hops {
        set length [expr {$length + [distance [lindex $hop 1] [lindex $hop 2]]}]
      }
      foreach hop $hops {
        dict set bus_nets $bus [[lindex $hop 0] getId] [lindex $hop 0]
      }
      set count 0
      foreach hop [lrange $hops 0 end-1] {
        record_cell $bus $direction [lindex $hop 3]
        if {[role [[lindex $hop 3] getMaster]] eq "repeater"} {
          incr count
        }
      }
      if {![dict exists $most $sink] || $count > [dict get $most $sink]} {
        dict set most $sink $count
      }
      if {![dict exists $best $sink]} {
        dict set best $sink [list $source_name $stage $length $hops]
        continue
      }
      lassign [dict get $best $sink] - best_stage best_length
      if {$stage < $best_stage || ($stage == $best_stage && $length > $best_length)} {
        dict set best $sink [list $source_name $stage $length $hops]
      }
    }
  }

  set missing {}
  foreach sink [dict keys $sinks] {
    if {![dict exists $best $sink]} {
      lappend missing $sink
    }
  }
  if {[llength $missing] > 0} {
    puts "FAIL: $bus $direction reaches none of [llength $missing] sinks, for example [lrange $missing 0 3]"
    incr failures
  }
  if {[dict size $best] == 0} {
    puts "FAIL: $bus $direction reaches no sink"
    incr failures
    continue
  }

  dict for {sink record} $best {
    lassign $record source_name stage length hops
    set passed {}
    foreach hop [lrange $hops 0 end-1] {
      set inst [lindex $hop 3]
      if {[role [$inst getMaster]] eq "station"} {
        lappend passed [clean [$inst getName]]
      }
    }

    # segments between registers, each named by the register or sink that ends it
    set segments {}
    set run 0.0
    set last [expr {[llength $hops] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $hops $index] - from to inst
      set run [expr {$run + [distance $from $to]}]
      if {$index < $last && [sequential [$inst getMaster]]} {
        lappend segments "[clean [$inst getName]]=[format %.1f $run]"
        set run 0.0
      }
    }
    lappend segments "$sink=[format %.1f $run]"

    set latency [expr {$stage + $captured}]
    puts $bits_file [join [list $bus $direction $sink $source_name $stage $latency [format %.1f $length] \
      [dict get $most $sink] [join $passed " "] [join $segments " "]] "\t"]
  }
  puts [format "bus %-16s %-6s %4d sinks reached" $bus $direction [dict size $best]]
}

dict for {bus nets} $bus_nets {
  set totals {}
  dict for {id net} $nets {
    dict for {layer length} [layer_lengths $net] {
      dict set totals $layer [expr {[expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}] + $length}]
    }
  }
  dict for {layer length} $totals {
    puts $layers_file [join [list $bus $layer [format %.1f $length]] "\t"]
  }
}
close $bits_file
close $cells_file
close $layers_file

# every register of the top, for the station boxes
set registers_file [open [file join $out bus_registers.tsv] w]
puts $registers_file "instance\tmaster\tx_um\ty_um"
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![sequential $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $registers_file [join [list [clean [$inst getName]] [$master getName] [format %.1f $x] [format %.1f $y]] "\t"]
  incr registers
}
close $registers_file
if {$registers == 0} {
  puts "FAIL: no registers in the top"
  incr failures
}
puts "bus plan: $registers registers of the top recorded"

if {$failures > 0} {
  puts "bus plan: $failures traces failed"
  exit 1
}
puts "bus plan: traces written to $out"
