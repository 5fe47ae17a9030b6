source [file join [file dirname [info script]] .. flow tcl settings.tcl]

set placed [expr {[info exists ::env(IN)] && $::env(IN) ne "" ? $::env(IN) : [file join $build place.odb]}]
set start_db [expr {[info exists ::env(START)] && $::env(START) ne "" ? $::env(START) : [file join [file dirname $placed] pdn.odb]}]
read_stage_database $placed
need_file $sdc_file
read_sdc $sdc_file
set block [ord::get_db_block]
set passed 0
set failed 0

proc pass {text} {
  global passed
  incr passed
  puts "pass: $text"
}

proc fail {text} {
  global failed
  incr failed
  puts "FAIL: $text"
}

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc through_buffers {net} {
  set loads {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [through_buffers [$output getNet]] more_loads more_ports
          set loads [concat $loads $more_loads]
          set ports [concat $ports $more_ports]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  return [list $loads $ports]
}

proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Signal pins of an SRAM lie on one edge of its LEF, and this gives that edge as placed.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set y_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$y_sum / $count > $middle ? "north" : "south"}]
}

# deliberate damage, for showing that the check catches it
if {[info exists ::env(MUTATE)]} {
  foreach change [split $::env(MUTATE) ,] {
    if {$change eq "macro"} {
      set inst [lindex [macros_of RM_IHPSG13_*] end]
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[lindex $location 0] - [dbu 10.0]}] [lindex $location 1]
      puts "mutate: moved [$inst getName] 10 um west"
    } elseif {$change eq "pin"} {
      set bterm [find_port clk]
      set pin [lindex [$bterm getBPins] 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set die [$block getDieArea]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 720}] [expr {[$die xMax] / 2 + 200}] [$die yMax]
      $pin setPlacementStatus FIRM
      puts "mutate: moved clk to the north edge"
    } elseif {$change eq "chain"} {
      [find_port "scan_out\[$scan_first\]"] disconnect
      puts "mutate: disconnected scan_out\[$scan_first\]"
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
puts [format "outline: die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f)" $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]

# utilization at placement start
if {[file exists $start_db]} {
  set start_database [odb::dbDatabase_create]
  odb::read_db $start_database $start_db
  set start_block [[$start_database getChip] getBlock]
  set start_cells 0.0
  set start_macros 0.0
  set scale [$start_block getDbUnitsPerMicron]
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
      set start_macros [expr {$start_macros + $area}]
    } elseif {![$master isFiller]} {
      set start_cells [expr {$start_cells + $area}]
    }
  }
  set start_core [$start_block getCoreArea]
  set start_utilization [expr {100.0 * ($start_cells + $start_macros) * $scale * $scale / ([$start_core dx] * double([$start_core dy]))}]
  puts [format "utilization at placement start: %.2f%% (cells %.1f um2, macros %.1f um2)" $start_utilization $start_cells $start_macros]
  if {$level eq "zs_part"} {
    expect {abs($start_utilization - 100.0 * $target_utilization) <= 1.0} \
      [format "partition utilization %.2f%% within 1 point of %.0f%%" $start_utilization [expr {100.0 * $target_utilization}]]
  }
} else {
  fail "no database from the start of placement ($start_db)"
}
puts [format "utilization as placed: %.2f%%" [utilization]]

# macros
set macro_list {}
if {$level eq "zs_part"} {
  expect {[near $die_x1 $part_die_width]} "partition width $die_x1 um"
  expect {[near [expr {fmod($core_y1 - $core_y0 + 1e-6, $row_height)}] 0.0 0.001]} "core height a whole number of rows"
  set pedestal [macros_of RM_IHPSG13_1P_256x48*]
  set ring [macros_of RM_IHPSG13_2P_512x16*]
  if {[llength $pedestal] != 2 || [llength $ring] != 1} {
    fail "macro count: [llength $pedestal] pedestal SRAMs and [llength $ring] cluster SRAMs"
  } else {
    lassign [lsort -command by_y $pedestal] lower upper
    lassign [box_um [$lower getBBox]] x0 y0 x1 y1
    expect {[$lower getOrient] eq "MX" && [near $x0 $core_x0] && [near $y0 $core_y0]} \
      "lower pedestal SRAM [$lower getName] MX at the south-west core corner ([$lower getOrient] at $x0 $y0)"
    lassign [box_um [$upper getBBox]] ux0 uy0 ux1 uy1
    set channel [expr {$uy0 - $y1}]
    expect {[$upper getOrient] eq "R0" && [near $ux0 $core_x0] && $channel >= 40.0} \
      [format "upper pedestal SRAM %s R0 flush west, %.2f um channel above the lower one" [$upper getName] $channel]
    expect {[pin_edge $lower] eq "north" && [pin_edge $upper] eq "south"} \
      "pedestal pin edges face each other ([pin_edge $lower], [pin_edge $upper])"
    set ring [lindex $ring 0]
    lassign [box_um [$ring getBBox]] rx0 ry0 rx1 ry1
    expect {[$ring getOrient] eq "MX" && [near $rx1 $core_x1] && [near $ry0 $core_y0] && [pin_edge $ring] eq "north"} \
      "cluster SRAM [$ring getName] MX at the south-east core corner, pins north ([$ring getOrient] at $rx0 $ry0)"
    set macro_list [concat $pedestal [list $ring]]
  }
} else {
  set parts {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL"} {
      fail "no partition u_part$index"
    } else {
      lappend parts $inst
    }
  }
  if {[llength $parts] == 4} {
    set previous_x1 $die_x0
    set index 0
    foreach inst $parts {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set gap [expr {$x0 - $previous_x1}]
      set gap_ok [expr {$index == 0 ? [near $x0 $margin_west] : $gap > 0 && $gap <= $channel_max}]
      expect {[$inst getOrient] eq "R0" && [near $y1 [expr {$die_y1 - $north_margin}]] && $gap_ok} \
        [format "%s R0 at (%.2f, %.2f), north-aligned %.2f um below the die edge, %.2f um from its west neighbour" \
          [$inst getName] $x0 $y0 [expr {$die_y1 - $y1}] $gap]
      set previous_x1 $x1
      incr index
    }
    lassign [box_um [[lindex $parts 0] getBBox]] x0 part_y0
    expect {abs($part_y0 - $south_strip) <= 3.0} [format "south strip %.2f um high" $part_y0]
    expect {abs($die_x1 - $previous_x1 - $margin_west) <= 1.0} "east margin [format %.2f [expr {$die_x1 - $previous_x1}]] um"
  }
  set buffers [lsort -command by_x [macros_of RM_IHPSG13_2P_512x32*]]
  set centre [expr {($die_x0 + $die_x1) / 2.0}]
  if {[llength $buffers] != 2} {
    fail "[llength $buffers] output buffer SRAMs"
  } else {
    lassign [box_um [[lindex $buffers 0] getBBox]] wx0 wy0 wx1 wy1
    lassign [box_um [[lindex $buffers 1] getBBox]] ex0 ey0 ex1 ey1
    foreach inst $buffers y [list $wy0 $ey0] {
      expect {[$inst getOrient] eq "MX" && [near $y $core_y0] && [pin_edge $inst] eq "north"} \
        "output buffer SRAM [$inst getName] MX on the south core edge, pins north"
    }
    expect {$wx1 < $centre && $ex0 > $centre && [near [expr {$centre - $wx1}] [expr {$ex0 - $centre}]] && $ex0 - $wx1 < 200.0} \
      [format "output buffer SRAMs either side of the centre, inner edges at %.2f and %.2f um" $wx1 $ex0]
  }
  set macro_list [concat $parts $buffers]

  # channels between partitions
  foreach index {0 2} {
    if {[llength $parts] < 4} {
      break
    }
    set box [[lindex $parts $index] getBBox]
    set next [[lindex $parts [expr {$index + 1}]] getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$next xMin] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    expect {$covered} "blockage over the power-only channel east of u_part$index"
  }
}

# keep-outs
set halo_dbu [dbu $halo]
foreach inst $macro_list {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr intruders
    }
  }
  expect {$covered && $intruders == 0} "keep-out of $halo um round [$inst getName] ($intruders cells inside)"
}

# ports
set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  dict for {edge patterns} $port_edges {
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    lappend unmatched $name
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {$planned ni $edges} {
    lappend misplaced "$name on {$edges}, planned $planned"
  }
}
expect {[llength $unmatched] == 0} "every port has a planned edge [lrange $unmatched 0 5]"
expect {[llength $misplaced] == 0} "every port on its planned edge [lrange $misplaced 0 5]"

proc pin_x {name} {
  set bterm [find_port $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return -1
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

if {$level eq "zs_part"} {
  set off_pitch {}
  for {set bit 0} {$bit < 80} {incr bit} {
    set channel [expr {$bit / 10}]
    set x [pin_x "adc_data\[$bit\]"]
    if {$x < $channel * $die_x1 / 8.0 || $x > ($channel + 1) * $die_x1 / 8.0} {
      lappend off_pitch "adc_data\[$bit\] at $x"
    }
  }
  expect {[llength $off_pitch] == 0} "adc_data over its channel's eighth of the width [lrange $off_pitch 0 3]"
  foreach name {adc_strobe adc_heartbeat} {
    expect {abs([pin_x $name] - $die_x1 / 2.0) <= 5.0} "$name at the north centre ([pin_x $name])"
  }
  if {[llength $macro_list] == 3} {
    set clock_x [pin_x clk]
    expect {$clock_x > [lindex [box_um [[lindex $macro_list 0] getBBox]] 2] && $clock_x < [lindex [box_um [$ring getBBox]] 0]} \
      "clk between the pedestal pair and the cluster SRAM ($clock_x)"
  }
} else {
  set off_pitch {}
  if {[llength $parts] == 4} {
    set part_master [[lindex $parts 0] getMaster]
    for {set bit 0} {$bit < 320} {incr bit} {
      set inst [lindex $parts [expr {$bit / 80}]]
      set mterm [$part_master findMTerm "adc_data\[[expr {$bit % 80}]\]"]
      set box [$mterm getBBox]
      set below [expr {[microns [lindex [$inst getLocation] 0]] + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      if {![near [pin_x "adc_data\[$bit\]"] $below]} {
        lappend off_pitch "adc_data\[$bit\] at [pin_x "adc_data\[$bit\]"], partition pin at $below"
      }
    }
  }
  expect {[llength $off_pitch] == 0} "adc_data straight above the partition pins [lrange $off_pitch 0 3]"
  foreach name {adc_strobe adc_heartbeat} {
    expect {abs([pin_x $name] - $centre) <= 5.0} "$name at the north centre ([pin_x $name])"
  }
  if {[llength $parts] == 4} {
    set part1_x1 [lindex [box_um [[lindex $parts 1] getBBox]] 2]
    set cal_ok 1
    foreach name [concat cal_in_valid [lmap bit {0 31 63} {string cat "cal_in_data\[" $bit "\]"}]] {
      set x [pin_x $name]
      if {$x < $part1_x1 - 100.0 || $x > $centre} {
        set cal_ok 0
      }
    }
    expect {$cal_ok} "cal_in pins above the east end of u_part1"
    foreach name {clk pclk} {
      set bterm [find_port $name]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set y [microns [$box yMin]]
      expect {$y < $part_y0} "$name on the west edge at strip height ($y)"
    }

    # partition scan ports straight through
    set through {}
    for {set chain 0} {$chain < 24} {incr chain} {
      set inst [lindex $parts [expr {$chain / 6}]]
      set bit [expr {$chain % 6}]
      set in_net [[find_port "scan_in\[$chain\]"] getNet]
      set in_pin [$inst findITerm "scan_in\[$bit\]"]
      set out_net [[find_port "scan_out\[$chain\]"] getNet]
      set out_pin [$inst findITerm "scan_out\[$bit\]"]
      lassign [through_buffers $in_net] loads
      set reached 0
      foreach iterm $loads {
        if {$iterm eq $in_pin} {
          set reached 1
        }
      }
      lassign [through_buffers [$out_pin getNet]] loads ports
      if {!$reached || [string map {\\ {}} [lindex $ports 0]] ne "scan_out\[$chain\]"} {
        lappend through $chain
      }
    }
    expect {[llength $through] == 0} "partition chains 0 to 23 reach their own scan ports [lrange $through 0 5]"
  }
  set link_x [pin_x {link_data[0]}]
  if {[llength $buffers] == 2} {
    expect {$link_x > $wx1 && $link_x < $ex0} "link pins between the output buffer SRAMs"
  }
}

# routing layers
set tech [ord::get_db_tech]
set max_layer [$block getMaxRoutingLayer]
set planned_layer [[$tech findLayer $max_signal_layer] getRoutingLevel]
expect {$max_layer == $planned_layer} "highest signal routing layer [[$tech findRoutingLayer $max_layer] getName], planned $max_signal_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $planned_layer} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect {[llength $high_pins] == 0} "no signal pin above $max_signal_layer [lrange $high_pins 0 3]"
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set planned_supply [expr {$level eq "zs_part" ? "TopMetal1" : "TopMetal2"}]
expect {$supply_layers eq $planned_supply} "supply pins on $planned_supply ($supply_layers)"

# TopMetal2 wide-line spacing (TM2.bR)
set tm2 {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend tm2 [box_um $box]
      }
    }
  }
}
set too_close {}
foreach first $tm2 {
  foreach second $tm2 {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    if {$by0 <= $ay1} {
      continue
    }
    set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set wide [expr {$ay1 - $ay0 > 5.0 || $by1 - $by0 > 5.0}]
    if {$wide && $run > 50.0 && $by0 - $ay1 < 5.0} {
      lappend too_close [format "%.2f-%.2f" $ay1 $by0]
    }
  }
}
if {$level eq "zs_core"} {
  expect {[llength $tm2] > 0 && [llength $too_close] == 0} \
    "[llength $tm2] TopMetal2 straps keep 5 um beside wide lines [lrange $too_close 0 3]"
}

# scan chains

# a spare flip-flop stays off the chains only while its clock is still tied, so that one taken by an ECO
# must be stitched
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 1
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && ![unused_spare $inst]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set domain_of {}
foreach {clock count} $chains {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set chain_total [expr {[dict values $chains] eq "" ? 0 : [tcl::mathop::+ {*}[dict values $chains]]}]
set on_chain {}
set scan_enabled {}
lassign [through_buffers [[find_port scan_en] getNet]] enable_loads
foreach iterm $enable_loads {
  dict set scan_enabled "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
for {set chain $scan_first} {$chain < $scan_first + $chain_total} {incr chain} {
  set bterm [find_port "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  set last ""
  set broken ""
  while {1} {
    lassign [through_buffers $net] loads ports
    set next {}
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      foreach port $ports {
        if {[string match scan_out* $port]} {
          set end $port
        }
      }
      if {$end eq ""} {
        set broken "no scan output after $length flops"
      }
      break
    }
    if {[llength $next] != 1} {
      set broken "[llength $next] scan inputs after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      set broken "loop at [$flop getName]"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set last $flop
    if {[dict exists $domain_of [$flop getName]]} {
      dict set clocks [dict get $domain_of [$flop getName]] 1
    }
    if {![dict exists $scan_enabled "[$flop getName]/SCE"]} {
      set broken "[$flop getName] SCE not on scan_en"
      break
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set broken "[$flop getName] Q open"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $chain broken: $broken"
    continue
  }
  set end [string map {\\ {}} $end]
  expect {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to $end"
  expect {$length > 0 && $length <= $max_chain_length} "chain $chain holds $length flops, at most $max_chain_length"
  expect {[dict size $clocks] == 1} "chain $chain in one clock domain ([dict keys $clocks])"
  if {$last ne ""} {
    set first_stage [first_stage $last $domain_of]
    expect {!$first_stage} "chain $chain does not end on a synchronizer first stage ([$last getName])"
  }
}
set off_chain [expr {[dict size $scan_flops] - [dict size $on_chain]}]
expect {$off_chain == 0} "every scan flop on a chain ([dict size $on_chain] of [dict size $scan_flops])"

set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
expect {$plain_flops == 0} "no flop left without scan ($plain_flops)"

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
