source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input pdn]
set block [ord::get_db_block]
need_file $sdc_file
read_sdc $sdc_file
source [file join $platform setRC.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

puts [format "place: utilization at start %.2f%% (standard cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [utilization] [cell_area] [macro_area] [core_area]]

# station groups of the top's long buses, fixed ahead of the placer
if {$level eq "zs_core"} {
  source [file join [file dirname [info script]] stations.tcl]
}

# tied scan outputs
# The netlist ties every scan output until the chains are stitched. Those tie cells are removed here,
# before the timing-driven placer, whose resizer keeps every driver that it has seen and crashes in
# repair_design (signal 11) on a tie cell destroyed after it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_out* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    $bterm disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# spare cell groups, fixed ahead of the placer
source [file join [file dirname [info script]] spares.tcl]

# global placement
# The target density sits ten points over the cells' share of the free core, which spreads them
# over the whole partition instead of packing them at the stock 0.65.
set free_area [expr {[core_area] - [macro_area]}]
set density [format %.2f [expr {min(0.65, [cell_area] / $free_area + 0.10)}]]
puts "place: target density $density"
global_placement -density $density -timing_driven -routability_driven
report_run "place: global placement" $start

# scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [find_port $name]
  if {$bterm eq "NULL"} {
    puts "ERROR: no port $name"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock and edge
set domain_of {}
set falling {}
foreach {clock count} $chains {
  foreach cell [all_registers -cells -rise_clock [get_clocks $clock]] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
        puts "ERROR: $name is clocked by [dict get $domain_of $name] and $clock"
        exit 1
      }
      dict set domain_of $name $clock
    }
  }
  foreach cell [all_registers -cells -fall_clock [get_clocks $clock]] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $scan_flops $name]} {
      dict set domain_of $name $clock
      dict set falling $name 1
    }
  }
}
set orphans {}
foreach name [dict keys $scan_flops] {
  if {![dict exists $domain_of $name]} {
    lappend orphans $name
  }
}
if {[llength $orphans] > 0} {
  puts "ERROR: [llength $orphans] scan flops have no clock of a chain, for example [lrange $orphans 0 4]"
  exit 1
}

# synchronizer first stages
# None may drive a scan output, or the crossing check would see the port as unsynchronized.
set first_stages {}
dict for {name clock} $domain_of {
  if {[first_stage [dict get $scan_flops $name] $domain_of]} {
    dict set first_stages $name 1
  }
}
puts "scan: [dict size $scan_flops] scan flops, [dict size $first_stages] synchronizer first stages, [dict size $falling] on falling edges"

# order by placement
# Each clock's flops are cut into equal groups west to east, and each group is walked in columns
# of alternating direction, so every chain starts and ends on the south side near its ports.
set column_width [dbu 25.0]
set scan_en [port_net scan_en]
set chain_index $scan_first
set chain_report [open [file join $build reports scan_chains.tsv] w]
puts $chain_report "chain\tclock\tposition\tinstance"
foreach {clock count} $chains {
  set members {}
  dict for {name member_clock} $domain_of {
    if {$member_clock eq $clock} {
      set inst [dict get $scan_flops $name]
      lappend members [concat [list $inst] [centre $inst]]
    }
  }
  set members [lsort -integer -index 1 $members]
  set per_chain [expr {int(ceil(double([llength $members]) / $count))}]
  if {$per_chain > $max_chain_length} {
    puts "ERROR: $clock needs $per_chain flops a chain, over $max_chain_length"
    exit 1
  }
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $members [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]
    set x0 [lindex $group 0 1]
    set columns {}
    foreach member $group {
      dict lappend columns [expr {([lindex $member 1] - $x0) / $column_width}] $member
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set sorted [lsort -integer -index 2 [dict get $columns $column]]
      if {!$upward} {
        set sorted [lreverse $sorted]
      }
      set upward [expr {!$upward}]
      foreach member $sorted {
        lappend order [lindex $member 0]
      }
    }

    # falling-edge flops first, so that a shift never skips one
    set head {}
    set tail {}
    foreach inst $order {
      if {[dict exists $falling [$inst getName]]} {
        lappend head $inst
      } else {
        lappend tail $inst
      }
    }
    set order [concat $head $tail]

    # never end on a synchronizer first stage
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      puts "ERROR: chain $chain_index holds only synchronizer first stages"
      exit 1
    }
    if {$index != $last} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }

    # stitch
    set previous [port_net "scan_in\[$chain_index\]"]
    set position 0
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_en
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [pin_net $inst Q]
      puts $chain_report "$chain_index\t$clock\t$position\t[$inst getName]"
      incr position
    }
    set scan_out [find_port "scan_out\[$chain_index\]"]
    if {$scan_out eq "NULL"} {
      puts "ERROR: no port scan_out\[$chain_index\]"
      exit 1
    }
    if {[$scan_out getNet] ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $previous
    puts "scan: chain $chain_index on $clock, [llength $order] flops"
    incr chain_index
  }
}
close $chain_report

# placement with the chains
global_placement -density $density -timing_driven -routability_driven -incremental
report_run "place: incremental placement" $start

# electrical repair
estimate_parasitics -placement
repair_design
report_run "place: repair" $start

# setup repair on placed wires, so that the tree and routing stages start near closure
repair_timing -setup -setup_margin 0.1
report_run "place: timing repair" $start

# placed timing, slow corner
set reports [file join $build reports]
estimate_parasitics -placement
set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "place: setup WNS %.3f ns, TNS %.3f ns" $wns $tns]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > [file join $reports place_setup.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > [file join $reports place_setup_ends.rpt]

# Enable and reset trees are only fanout-repaired until repair_timing, so register paths are reported apart.
set from_registers [all_registers -edge_triggered -clock_pins]
set to_registers [all_registers -edge_triggered -data_pins]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -from $from_registers -to $to_registers -fields {capacitance slew fanout} -digits 3 \
  > [file join $reports place_setup_registers.rpt]
set register_path [find_timing_paths -path_delay max -sort_by_slack -from $from_registers -to $to_registers]
if {[llength $register_path] > 0} {
  puts [format "place: register to register setup WNS %.3f ns" [get_property [lindex $register_path 0] slack]]
}
report_design_area

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "place: setup WNS %.3f ns, TNS %.3f ns after legalization" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_run "place: legalization" $start

puts [format "place: utilization after repair %.2f%%" [utilization]]
write_db [stage_output place]

# congestion estimate
# Global route runs on the saved placement only to estimate overflow, with the routing stage's layers
# and adjustments.
set_route_layers
set congestion [file join $reports place_congestion.rpt]
file delete $congestion
global_route -allow_congestion -verbose -congestion_report_file $congestion
set overflow 0
set gcells 0
if {[file exists $congestion]} {
  set report [open $congestion]
  foreach line [split [read $report] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr overflow $amount
      incr gcells
    }
  }
  close $report
}
puts "place: global route overflow $overflow in $gcells gcells"
report_run place $start
