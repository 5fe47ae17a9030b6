source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input final] both
set block [ord::get_db_block]
need_file $sdc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use
set reports [file join $build reports]
set patch $::env(PATCH)
need_file $patch

# cells of the start database, held in place through every legalization below
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
set_route_layers

# patch
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  if {$::eco_pass ne "add"} {
    return
  }
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y pins} {
  if {$::eco_pass ne "add"} {
    return
  }
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [find_net $net]
  }
  lappend ::eco_added $name
}

proc eco_connect {name pin net} {
  if {$::eco_pass ne "add"} {
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets [$old getName]
  }
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Gates of 1.1 that the patch leaves without load are removed first, with the antenna diodes of their
# nets, and the nets that lose pins keep their guides and are routed again. Removing cells inside the
# global router's session crashed repair_antennas on the top (signal 11 in setDiodeLoc).
proc eco_remove {name} {
  if {$::eco_pass ne "remove"} {
    return
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend ::eco_nets [$net getName]
    }
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

set eco_added {}
set eco_removed {}
set eco_nets {}
set eco_pass remove
source $patch
foreach name [lsort -unique $eco_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $eco_removed] cells of 1.1 removed"
set channel [open [file join $build eco_removed.txt] w]
puts $channel [join [lsort $eco_removed] "\n"]
close $channel

global_route -start_incremental
set eco_pass add
source $patch
puts "eco: [llength $eco_added] cells added by the patch"

# placement
# Only new cells move: every start cell is locked around each legalization and given its status back.
proc hold_start_cells {} {
  global start_cells
  set block [ord::get_db_block]
  dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  global start_cells
  set block [ord::get_db_block]
  dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

global_connect
hold_start_cells
detailed_placement
check_placement
release_start_cells

# timing
# Placement estimates on every net read setup about 0.5 ns worse than the extraction of 1.1, so the
# paths through new cells are reported here and repaired, if they must be, by the finish stage on
# extracted parasitics.
estimate_parasitics -placement
report_stage_timing "eco: placed"
report_checks -path_delay max -group_path_count 5 -scenes slow -through [get_nets -quiet {eco_*}] -format end
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added"

# antennas
# The routed ECO is checked at the rule's limits, and only a violation brings the repair of the 1.1
# flow, which adds diodes within 20% of the limits. On the top that repair crashed (signal 11 in
# setDiodeLoc) on two nets at 181.6 of 200 that the patch had lengthened, which the check at the limit
# passes; the stricter deck then judges the GDS.
proc eco_antennas {drc_report antenna_report} {
  set antennas [check_antennas -report_file $antenna_report]
  puts "eco: $antennas antenna violations at the rule's limits"
  if {$antennas > 0} {
    set antennas [route_antennas $drc_report $antenna_report]
  }
  return $antennas
}

# routing
# Nets whose pins changed lose their wires and are routed again with the new ones.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {[$net getName] in $eco_nets} {
    set touched 1
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
set congestion [file join $reports eco_congestion.rpt]
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion

# every gate still drives a load, or the patch's list of removals was short
proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"}]
}

set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [string match sg13g2_tie* $name] ||
      [string match sg13g2_antenna* $name] || [string match sg13g2_*lgcp* $name]} {
    continue
  }

  # spare cells that the patch does not take keep their open outputs
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      incr used
      continue
    }
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[is_load $load]} {
          incr used
          break
        }
      }
    }
  }
  if {$outputs > 0 && $used == 0} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded] > 0} {
  puts "ERROR: the patch leaves [llength $unloaded] gates without load: [lrange $unloaded 0 9]"
  exit 1
}

set drc_report [file join $reports eco_drc.rpt]
set antenna_report [file join $reports eco_antennas.log]
route_detailed $drc_report
set antennas [eco_antennas $drc_report $antenna_report]
set markers [count_markers $drc_report]
puts "eco: routing leaves $markers DRC markers, $antennas antenna violations, overflow [route_overflow $congestion]"
if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
  puts "ERROR: the ECO's routing is not clean"
  exit 1
}
# timing repair on extracted parasitics
# The new loads slow the paths of 1.1 through the nets they tap (route of the first ECO: a register
# address decode of the partition at -0.19 ns). The routed ECO is extracted, and any miss is repaired by
# sizing and buffering only. Start cells keep their places unless repair resizes them, and the nets
# whose pins changed are routed again.
proc pin_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set routed [file join $build eco_routed.odb]
write_db $routed
estimate_parasitics -placement
extract_apart $routed [file join $build eco_routed]
report_stage_timing "eco: routed"
set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_wns < 0.05 || $hold_wns < 0.0 || $electrical > 0} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [pin_signatures]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_size_down -skip_vt_swap -skip_crit_vt_swap
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.0
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  puts "eco: repair resizes [llength $resized] start cells: [join $resized {, }]"
  global_connect
  hold_start_cells
  foreach name $resized {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  check_placement
  release_start_cells
  set rerouted 0
  dict for {name pins} [pin_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: repair reroutes $rerouted nets"
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  route_detailed $drc_report
  set antennas [eco_antennas $drc_report $antenna_report]
  set markers [count_markers $drc_report]
  puts "eco: repaired routing leaves $markers DRC markers, $antennas antenna violations, overflow [route_overflow $congestion]"
  if {$markers > 0 || $antennas > 0 || ![design_is_routed]} {
    puts "ERROR: the ECO's repaired routing is not clean"
    exit 1
  }
}

set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [llength $eco_removed] removed"
# nets that the patch emptied
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
write_db [stage_output eco]
report_run eco $start
