source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input place] both
set block [ord::get_db_block]
need_file $sdc_file
read_sdc $sdc_file
set_corner_rc
set_dont_use $dont_use
set reports [file join $build reports]

# The trunk and arms take an inv_16 every 1,300 um at most, four stages to the arm ends, and each port
# a buf_16 tap. An inv_16 stage on 1,200 um of Metal5 took 0.07 to 0.10 ns at the slow corner where a
# buf_16 took 0.13 to 0.17 ns, since most of a buffer's delay is its first stage. Each net stays below
# the resizer's 1,500 um wire limit, so no repeater lands on the trunk.
set trunk_cell sg13g2_inv_16
set trunk_spacing 1300.0
set tap_cell sg13g2_buf_16
set apb_cell sg13g2_buf_16
set chain_cell sg13g2_buf_8
set chain_spacing 400.0
set delay_cell sg13g2_buf_2

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the row that holds y, or the nearest one, with x brought inside it
proc row_spot {x y width} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} {
      continue
    }
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] - $width ? $x - [$box xMax] + $width : 0)}]
    set cost [expr {$dx + 4 * $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set px [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  set px [expr {min(max($px, [$box xMin]), [$box xMax] - $width)}]
  return [list $px [$box yMin] [$row getOrient]]
}

proc place_buffer {name cell x y} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set width [$master getWidth]
  lassign [row_spot [expr {[dbu $x] - $width / 2}] [dbu $y] $width] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  return $inst
}

# points spaced evenly along a path of {x y} corners, the last on its end
proc points_along {path spacing from_start} {
  set length 0.0
  foreach {x0 y0} [join [lrange $path 0 end-1]] {x1 y1} [join [lrange $path 1 end]] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set step [expr {$length / $count}]
  set points {}
  for {set index [expr {$from_start ? 0 : 1}]} {$index <= $count} {incr index} {
    set left [expr {$index * $step}]
    foreach {x0 y0} [join [lrange $path 0 end-1]] {x1 y1} [join [lrange $path 1 end]] {
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $segment + 1e-6 || ($x1 == [lindex $path end 0] && $y1 == [lindex $path end 1])} {
        set fraction [expr {$segment > 0 ? min(1.0, $left / $segment) : 0.0}]
        lappend points [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        break
      }
      set left [expr {$left - $segment}]
    }
  }
  return $points
}

# A point over a macro or within 10 um of its side moves sideways out of it, since the routing stage
# widens the keep-out beside the SRAMs and a fixed buffer there could not move.
proc clear_of_macros {point} {
  lassign $point x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - 10.0}]
    set x1 [expr {[microns [$box xMax]] + 10.0}]
    if {$x > $x0 && $x < $x1 && $y > [microns [$box yMin]] - 10.0 && $y < [microns [$box yMax]] + 10.0} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 - 10.0 : $x1 + 10.0}]
    }
  }
  return [list $x $y]
}

# buffers in series along a path
proc buffer_path {prefix cell spacing path input_net from_start} {
  return [buffer_points $prefix $cell [lmap point [points_along $path $spacing $from_start] {clear_of_macros $point}] \
    $input_net]
}

# A net must not take its driver's name: SPEF nodes of such a net read back as pins of the instance.
proc buffer_points {prefix cell points input_net} {
  global tree_buffers
  set block [ord::get_db_block]
  set net $input_net
  set buffers {}
  set index 0
  foreach point $points {
    set inst [place_buffer ${prefix}_$index $cell {*}$point]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block [$inst getName]_out]
    $net setSigType CLOCK
    [output_iterm $inst] connect $net
    lappend buffers $inst
    lappend tree_buffers $inst
    incr index
  }
  return $buffers
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  return [[output_iterm $inst] getNet]
}

set tree_buffers {}

# partition clock ports
set parts {}
foreach inst [macros_of zs_part] {
  lappend parts [list [microns [[$inst getBBox] xMin]] $inst]
}
set parts [lsort -real -index 0 $parts]
set part_insts {}
set pin_x {}
set offsets {}
foreach item $parts {
  set inst [lindex $item 1]
  lassign [box_centre [[$inst findITerm clk] getBBox]] x y
  lappend part_insts $inst
  lappend pin_x $x
  lappend offsets [expr {$x - [lindex $item 0]}]
}
if {[llength $part_insts] != 4} {
  puts "ERROR: expected four partitions, found [llength $part_insts]"
  exit 1
}
foreach offset $offsets {
  if {abs($offset - [lindex $offsets 0]) > $site_width / 2} {
    puts "ERROR: the partitions' clock ports sit at different offsets: $offsets"
    exit 1
  }
}

# strip rows between the output buffer SRAMs and the partitions
set sram_top 0.0
foreach inst [macros_of RM_IHPSG13_2P_512x32*] {
  set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
}
set part_bottom [microns [[[lindex $part_insts 0] getBBox] yMin]]
foreach inst $part_insts {
  set part_bottom [expr {min($part_bottom, [microns [[$inst getBBox] yMin]])}]
}
set band_low [expr {$sram_top + $halo}]
set band_high [expr {$part_bottom - $halo}]
set tap_y [expr {$band_high - $row_height / 2}]

# The bar runs over the output SRAMs on Metal5. In the band's sixth row it put two gcells over capacity
# beside an SRAM's corner, where the macro's pin wires and the stations' buses fill the horizontal tracks.
# Over the SRAMs the router keeps the spaced wire out of every gcell row (7.2 um) that one of their Metal5
# straps (2 um every 10 um) crosses, so the bar takes the free row from 180 to 187.2 um.
set bar_y 183.6

# H centre and arm ends
# The centre is the mean of the four ports, so both arms and all four branches are equally long.
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / 4.0}]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set branch_lengths [list [expr {$west_x - [lindex $pin_x 0]}] [expr {[lindex $pin_x 1] - $west_x}] \
  [expr {$east_x - [lindex $pin_x 2]}] [expr {[lindex $pin_x 3] - $east_x}]]
foreach length $branch_lengths {
  if {abs($length - [lindex $branch_lengths 0]) > $site_width} {
    puts "ERROR: the partitions are not evenly spaced, branches of $branch_lengths um"
    exit 1
  }
}
puts [format "clock: H centre (%.2f, %.2f), arms of %.2f um, branches of %.2f um, taps at y %.2f" \
  $centre_x $bar_y [expr {$centre_x - $west_x}] [lindex $branch_lengths 0] $tap_y]

# sinks by the partition that they face
set face_limits {}
for {set index 0} {$index < 3} {incr index} {
  set left [microns [[[lindex $part_insts $index] getBBox] xMax]]
  set right [microns [[[lindex $part_insts [expr {$index + 1}]] getBBox] xMin]]
  lappend face_limits [expr {($left + $right) / 2}]
}

proc facing {x} {
  global face_limits
  set index 0
  foreach limit $face_limits {
    if {$x < $limit} {
      return $index
    }
    incr index
  }
  return $index
}

set clk_port [find_port clk]
set clk_net [$clk_port getNet]
set groups {0 {} 1 {} 2 {} 3 {}}
set macro_sinks {}
set channels {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {$inst in $part_insts} {
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  if {[[$inst getMaster] isBlock]} {
    lappend macro_sinks [list [facing $x] $iterm]
  } elseif {$y > $band_high} {
    set nearest [lsort -real -index 1 [lmap limit $face_limits {list $limit [expr {abs($limit - $x)}]}]]
    dict lappend channels [lindex $nearest 0 0] $iterm
  } else {
    dict lappend groups [facing $x] $iterm
  }
}

# trunk from the west pin
# It runs at the pin's height and ends at the arms' buffers in the gap between the output SRAMs.
lassign [box_centre [[lindex [$clk_port getBPins] 0] getBBox]] port_x port_y
set path [list [list $port_x $port_y] [list $centre_x $port_y] [list $centre_x $bar_y]]
set trunk [buffer_points clk_trunk $trunk_cell [lrange [points_along $path $trunk_spacing 1] 0 end-1] $clk_net]

# arms, branches and taps
# A branch whose port lies over an SRAM rises beside the macro to a tap there. With the tap over the port,
# the arm's wire left the bar at the macro's side and ran back along the SRAM's pin edge, over capacity
# there. The tap drives the port alone, so that the partition's pin load (0.106 pF) does not reach the
# top registers' chain at the split.
set splits {}
set trunk_nets [list [$clk_net getName] {*}[lmap inst $trunk {[output_net $inst] getName}]]
foreach {side arm_x members} [list west $west_x {0 1} east $east_x {2 3}] {
  set arm [buffer_points clk_arm_$side $trunk_cell [list [clear_of_macros [list $centre_x $bar_y]] \
    [clear_of_macros [list $arm_x $bar_y]]] [output_net [lindex $trunk end]]]
  lappend trunk_nets {*}[lmap inst $arm {[output_net $inst] getName}]
  foreach index $members {
    set riser_x [lindex [clear_of_macros [list [lindex $pin_x $index] $bar_y]] 0]
    set tap [place_buffer clk_tap_$index $tap_cell $riser_x $tap_y]
    lappend tree_buffers $tap
    [$tap findITerm A] connect [output_net [lindex $arm end]]
    set net [odb::dbNet_create $block [$tap getName]_out]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    [[lindex $part_insts $index] findITerm clk] connect $net
    dict set splits $index [lindex $arm end]
  }
}

# top registers from the split of the partition they face
# The chain's first buffer sits at the split and drives the long wire to the registers, so the delay
# buffers that the balance puts ahead of it see short wires only. Registers in the channels between
# partitions get a chain and leaf of their own up the channel, from that first buffer: in one leaf
# with the strip, the tree builder moved the leaf's root to the middle of their span, inside a partition.
proc leaf_chain {prefix input_net start_x members from_start} {
  global bar_y tap_y chain_cell chain_spacing leaf_nets
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set path [list [list $start_x $bar_y] [list $x [expr {min($y, $tap_y)}]] [list $x $y]]
  set chain [buffer_path $prefix $chain_cell $chain_spacing $path $input_net $from_start]
  set leaf [output_net [lindex $chain end]]
  foreach iterm $members {
    $iterm connect $leaf
  }
  lappend leaf_nets [$leaf getName]
  return $chain
}

set leaf_nets {}
set heads {}
dict for {index members} $groups {
  set chain [leaf_chain clk_top_$index [output_net [dict get $splits $index]] [lindex $pin_x $index] $members 1]
  dict set heads $index [lindex $chain 0]
  puts [format "clock: %d strip registers face u_part%d, %d chain buffers" [llength $members] $index [llength $chain]]
}
set channel_sinks {}
dict for {channel members} $channels {
  set sum_x 0.0
  foreach iterm $members {
    set sum_x [expr {$sum_x + [lindex [box_centre [[$iterm getInst] getBBox]] 0]}]
    dict set channel_sinks $iterm 1
  }
  set index [facing [expr {$sum_x / [llength $members]}]]
  set chain [leaf_chain clk_column_$index [output_net [dict get $heads $index]] [lindex $pin_x $index] $members 0]
  dict lappend groups $index {*}$members
  puts [format "clock: %d registers in the channel at %.2f um face u_part%d, %d chain buffers" \
    [llength $members] $channel $index [llength $chain]]
}

# pclk along the strip to the APB logic
# Like the trunk it runs at its pin's height, south of the band that the H and the stations share.
set pclk_port [find_port pclk]
set pclk_net [$pclk_port getNet]
set apb_sinks [$pclk_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $apb_sinks {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
}
set apb_x [expr {$sum_x / [llength $apb_sinks]}]
lassign [box_centre [[lindex [$pclk_port getBPins] 0] getBBox]] port_x port_y
set path [list [list $port_x $port_y] [list $apb_x $port_y] [list $apb_x [expr {$sum_y / [llength $apb_sinks]}]]]
set apb_trunk [buffer_path pclk_trunk $apb_cell $trunk_spacing $path $pclk_net 1]
lappend trunk_nets [$pclk_net getName] {*}[lmap inst [lrange $apb_trunk 0 end-1] {[output_net $inst] getName}]
set apb_leaf [output_net [lindex $apb_trunk end]]
foreach iterm $apb_sinks {
  $iterm connect $apb_leaf
}
lappend leaf_nets [$apb_leaf getName]

puts "clock: [llength $tree_buffers] trunk, H and chain buffers placed, leaf nets $leaf_nets"

# double spacing on the trunk and the H from Metal4 up
# The extraction gives the same resistance for a wire of two and four times the width, but default
# spacing raised an arm's capacitance from 112 to 196 fF. With double width the finish stage's detailed
# routing left a gap in six of the trunk's wires next to a load's via stack, so the width stays at one.
create_ndr -name clock_spaced -width {Metal1:TopMetal2 *1} -spacing {Metal1:Metal3 *1 Metal4:TopMetal2 *2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_spaced -net $name
}

# The router holds every clock net that reaches no register clock pin to the clock layers, the trunk and
# the H among them, so that they take Metal5 and not Metal3.
set trunk_layers Metal4-$max_signal_layer

# The other clock nets are set to signal type before the trial route and at the end of the stage. The
# global router marks them as clock nets again. In two runs without this step, both with the detailed
# router below at verbose level 0, the trial route's detailed routing ran past 8 GB and was stopped.
proc hold_trunk_nets {} {
  global trunk_nets
  set released 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] in $trunk_nets} {
      $net setSigType CLOCK
    } elseif {[$net getSigType] eq "CLOCK"} {
      $net setSigType SIGNAL
      incr released
    }
  }
  puts "clock: [llength $trunk_nets] trunk nets of clock type, $released other clock nets released to signal type"
}
report_run "cts: trunk and H" $start

# leaf trees
# Each leaf cluster stays within the fanout limit of 8, and the registers get their own trees only
# below the leaf nets, which keeps the placed trunk and H as they are. The dummy loads that balance
# the tree are left out because CTS-0118 finds no physical master for them on this kit.
clock_tree_synthesis -clk_nets $leaf_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load
report_run "cts: leaf trees" $start

# SRAM clocks on the register tree
# The tree builder gives macros a shallow tree of their own, which clocks them ahead of the registers.
# Each SRAM clock pin joins instead the nearest leaf net of its branch that has room under the fanout limit.
foreach item $macro_sinks {
  lassign $item index iterm
  lassign [box_centre [$iterm getBBox]] x y
  set best {}
  set seen {}
  foreach member [dict get $groups $index] {
    set net [$member getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [box_centre [$driver getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    puts "ERROR: no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  $iterm connect [lindex $best 1]
  puts [format "clock: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[lindex $best 1] getName] [lindex $best 0]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port buffers and long strip nets
# Every switching port gets a buffer of its own, a buf_4 because the calibration inputs drive about
# 0.3 pF of channel wire. Buses along the 4.9 mm strip leave placement with
# single wires of several millimetres, on which a later hold buffer at the driver took the whole wire
# (3 ns), so they get repeaters at the spacing that the resizer finds best here (1.5 mm).
buffer_ports -buffer_cell sg13g2_buf_4
repair_design -max_wire_length 1500
report_run "cts: repeaters" $start

# The resizer repeats the trunk and the arms at its wire limit too, and the spacing follows its repeaters.
for {set grown 1} {$grown} {} {
  set grown 0
  foreach name $trunk_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match wire* [$inst getName]]} {
        set next [[output_net $inst] getName]
        if {$next ni $trunk_nets} {
          assign_ndr -ndr clock_spaced -net $next
          lappend trunk_nets $next
          set grown 1
        }
      }
    }
  }
}
puts "clock: spacing rule on [llength $trunk_nets] nets after repair: $trunk_nets"

# antenna diodes at the partitions' edges
# The partition's abstract carries no antenna area, so a net across its edge can break the rule in
# the GDS while check_antennas passes. Every partition input, and every gate that a partition drives,
# gets an sg13g2_antennanp beside it.
set diode_count 0

proc add_diode {net x y} {
  global diode_count
  set inst [place_buffer antenna_edge_$diode_count sg13g2_antennanp $x $y]
  [$inst findITerm A] connect $net
  incr diode_count
}

# The diodes at a pin row are staggered over four cell rows, which keeps the gcells at the partition's
# edge clear for the wires that turn into its pins.
foreach part $part_insts {
  set box [$part getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row 0
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      set pin_box [$iterm getBBox]
      set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set depth [expr {$halo + $row_height * (0.5 + $row % 4)}]
      if {[$pin_box yMin] > $middle_y} {
        set y [expr {[microns [$box yMax]] + $depth}]
      } else {
        set y [expr {[microns [$box yMin]] - $depth}]
      }
      add_diode $net $x $y
      incr row
    } elseif {$direction eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          add_diode $net {*}[box_centre [[$sink getInst] getBBox]]
        }
      }
    }
  }
}
puts "antenna: $diode_count diodes beside the partitions' pins"

global_connect
detailed_placement
estimate_parasitics -placement
report_run "cts: diodes" $start

# partitions' insertion delay from their views
# write_timing_model gives the earliest and latest register clock arrival behind the port as
# clock tree path arcs. The top registers are balanced to the middle of the two.
proc view_latency {corner} {
  global part_lib
  set path [string map [list _slow.lib _$corner.lib] $part_lib]
  need_file $path
  set file [open $path]
  set text [read $file]
  close $file
  set latency {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      puts "ERROR: $path has no ${side}_clock_tree_path on its clock pin"
      exit 1
    }
    lappend latency $value
  }
  return $latency
}

# rising clock arrival at one corner, midway between early and late
# get_property takes the early arrival over every corner of the session, so the pin's paths are read
# by their scene instead.
proc clock_arrival {pin scene {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $scene} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc mean_arrival {iterms scene} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# offset of each branch at a corner: mean top register arrival less the partition register arrival,
# and for pclk its registers' mean arrival less the mean partition register arrival, which the
# balanced clk branches meet
proc branch_offsets {scene} {
  global groups part_insts part_delay apb_sinks
  sta::worst_slack_cmd max
  set offsets {}
  set sum 0.0
  dict for {index members} $groups {
    set top [mean_arrival $members $scene]
    set port [clock_arrival [sta::find_pin [[lindex $part_insts $index] getName]/clk] $scene]
    dict set offsets $index [list [expr {$top - $port - [dict get $part_delay $scene]}] $top $port]
    set sum [expr {$sum + $port + [dict get $part_delay $scene]}]
  }
  set reference [expr {$sum / [dict size $groups]}]
  set apb [mean_arrival $apb_sinks $scene]
  dict set offsets apb [list [expr {$apb - $reference}] $apb $reference]
  return $offsets
}

proc branch_label {key} {
  return [expr {$key eq "apb" ? "pclk" : "u_part$key"}]
}

set part_delay {}
foreach corner {slow fast} {
  set latency [view_latency $corner]
  dict set part_delay $corner [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
  puts [format "clock: partition insertion delay %.3f to %.3f ns at the %s corner, balanced to %.3f ns" \
    {*}$latency $corner [dict get $part_delay $corner]]
}

set step_delay {slow 0.1 fast 0.045}

# leaf trim
# The tree builder hangs some registers on upper levels of its tree, up to 0.4 ns ahead of the rest.
# An early leaf net gets delay buffers ahead of its clock pins until it lies within half a buffer of
# the latest registers of its branch (the 98th percentile, as first measured at the slow corner), since
# the late tail sets the worst skew across the boundary. The channel leaves are left as
# they are, since the calibration bus fills the channels' tracks.
# The first buffer of a chain drives the whole leaf from its driver's place, up to 350 um to an SRAM
# and four registers: a sg13g2_buf_2 there gave 151 ps of clock slew at the typical corner, against
# 150 ps, in the clean build of the top at 0a686c1, so it is the tree's own cell.
set trim_drive_cell sg13g2_buf_8
set trim_count 0
set trim_target {}
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set plan {}
  dict for {index members} $groups {
    set nets {}
    set arrivals {}
    foreach iterm $members {
      set time [clock_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
      lappend arrivals $time
      if {![dict exists $channel_sinks $iterm]} {
        dict lappend nets [[$iterm getNet] getName] $time
      }
    }
    if {![dict exists $trim_target $index]} {
      set arrivals [lsort -real $arrivals]
      dict set trim_target $index [lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]]
    }
    dict for {name times} $nets {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set count [expr {round(([dict get $trim_target $index] - $mean) / [dict get $step_delay slow])}]
      if {$count >= 1} {
        dict set plan $name $count
      }
    }
  }
  set trimmed [tcl::mathop::+ 0 {*}[dict values $plan]]
  puts "clock: leaf trim round $round, $trimmed delay buffers on [dict size $plan] leaf nets"
  if {$trimmed == 0} {
    break
  }
  dict for {name count} $plan {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [box_centre [[driver_of $net] getBBox]] x y
    for {set n 0} {$n < $count} {incr n} {
      set buffer_name clk_trim_$trim_count
      set cell [expr {$n == 0 ? $trim_drive_cell : $delay_cell}]
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name $buffer_name \
        -net_name ${buffer_name}_out
      set loads [list [sta::find_pin [[driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getName]/A]]
      incr trim_count
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# branch balance
# Delay buffers go in at the head of each top chain, beside the split, or come out again. Each round
# takes the count that leaves the smaller worst miss over both corners, since the partition's latency
# and a buffer's delay do not scale alike between them. A miss is the branch offset less its target.
# The shift mode times clk and pclk as one clock, so pclk's last trunk buffer gets delay buffers too,
# until the APB registers meet the mean of the registers on clk.
set delay_buffers {}
dict for {index members} $groups {
  dict set heads $index [$block findInst clk_top_${index}_0]
  dict set added $index 0
}
dict set heads apb [lindex $apb_trunk end]
dict set added apb 0

proc remove_delay {index} {
  global heads added delay_buffers
  set head [dict get $heads $index]
  set input [[$head findITerm A] getNet]
  set output [output_net $head]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $head} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set delay_buffers [lsearch -all -inline -not -exact $delay_buffers $head]
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output
  set pattern [expr {$index eq "apb" ? {^pclk_} : "^clk_(top|delay)_${index}_"}]
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [regexp $pattern [[$iterm getInst] getName]]} {
      dict set heads $index [$iterm getInst]
    }
  }
  dict incr added $index -1
}

proc add_delay {index} {
  global heads added delay_buffers delay_cell
  set head [dict get $heads $index]
  lassign [box_centre [$head getBBox]] x y
  set name [expr {$index eq "apb" ? "pclk_delay" : "clk_delay_$index"}]_[dict get $added $index]
  insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [$head getName]/A] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_out
  set head [driver_of [[$head findITerm A] getNet]]
  dict set heads $index $head
  dict incr added $index
  lappend delay_buffers $head
}

proc balance_branches {targets} {
  global heads added step_delay
  for {set round 1} {$round <= 6} {incr round} {
    set offsets {}
    foreach corner {slow fast} {
      dict set offsets $corner [branch_offsets $corner]
    }
    set planned {}
    foreach index [dict keys $heads] {
      set slow_miss [expr {[lindex [dict get $offsets slow $index] 0] - [dict get $targets slow $index]}]
      set fast_miss [expr {[lindex [dict get $offsets fast $index] 0] - [dict get $targets fast $index]}]
      puts [format "clock: round %d, %s miss %+.3f ns slow, %+.3f ns fast" $round [branch_label $index] $slow_miss $fast_miss]
      set best {}
      for {set count [expr {-[dict get $added $index]}]} {$count <= 100} {incr count} {
        set worst [expr {max(abs($slow_miss + $count * [dict get $step_delay slow]), \
          abs($fast_miss + $count * [dict get $step_delay fast]))}]
        if {$best eq "" || $worst < [lindex $best 0] - 1e-6} {
          set best [list $worst $count]
        }
      }
      if {[lindex $best 1] != 0} {
        dict set planned $index [lindex $best 1]
      }
    }
    if {[dict size $planned] == 0} {
      return
    }
    dict for {index count} $planned {
      for {set n 0} {$n > $count} {incr n -1} {
        remove_delay $index
      }
    }
    estimate_parasitics -placement
    dict for {index count} $planned {
      for {set n 0} {$n < $count} {incr n} {
        add_delay $index
      }
    }
    detailed_placement
    estimate_parasitics -placement

    # the next step from what this round's buffers gave
    foreach corner {slow fast} {
      set gains {}
      set new_offsets [branch_offsets $corner]
      dict for {index count} $planned {
        lappend gains [expr {([lindex [dict get $new_offsets $index] 0] - [lindex [dict get $offsets $corner $index] 0]) / $count}]
      }
      dict set step_delay $corner [expr {max(0.005, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    puts [format "clock: %+d delay buffers, %.3f ns each slow, %.3f ns fast" \
      [tcl::mathop::+ {*}[dict values $planned]] [dict get $step_delay slow] [dict get $step_delay fast]]
  }
}

proc report_branches {label} {
  global added
  set offsets {}
  foreach corner {slow fast} {
    dict for {index item} [branch_offsets $corner] {
      lassign $item offset top port
      dict set offsets $corner $index $offset
      puts [format "clock: %s, %s, %s branch, %d delay buffers, registers at %.3f ns, reference %.3f ns, offset %+.3f ns" \
        $label $corner [branch_label $index] [dict get $added $index] $top $port $offset]
    }
  }
  return $offsets
}

set targets {}
foreach corner {slow fast} {
  foreach index [dict keys $heads] {
    dict set targets $corner $index 0.0
  }
}
balance_branches $targets
set estimated [report_branches placement]
report_run "cts: balance" $start

# The port budgets count from the registers' mean clock arrival, which the SDC finds only once the
# tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "cts: balanced"

# trial route
# The router takes upper layers for long nets, whose extracted RC is well below the platform's
# estimate. Branches balanced on estimated parasitics came out up to 0.3 ns early once routed, and
# hold on the long calibration inputs looked 0.2 ns better than it was. The top is therefore routed
# once here and extracted. Each branch's offset there sets the target of a second balance, hold is
# repaired on the extracted wires, and the trial wires are then removed.
hold_trunk_nets
set_route_layers
set_routing_layers -signal $signal_layers -clock $trunk_layers
pin_access
set congestion [file join $reports cts_congestion.rpt]
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
foreach name $trunk_nets {
  set lengths {}
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set parts {}
  dict for {layer length} $lengths {
    lappend parts [format "%s %.0f" $layer [microns $length]]
  }
  puts "clock: $name guides, um by layer: [join $parts {, }]"
}
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach line [split [read $file] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr overflow $amount
    }
  }
  close $file
}
puts "cts: trial global route overflow $overflow"
# The trial stops after three iterations of the detailed router. A fourth stalled for more than six
# minutes on this design, and the trial's wires are removed anyway.
detailed_route -droute_end_iter 2 -verbose 1
extract_corners [file join $build cts_trial]
set extracted [report_branches extracted]

# trunk and H stages on the extracted wires: delay, and slew at the far loads against 0.15 ns
# An inverter's rising output follows the clock's falling edge, so its delay is read to its falling output.
foreach inst $tree_buffers {
  if {![regexp {^(clk_trunk|clk_arm|clk_tap|pclk_trunk)_} [$inst getName]]} {
    continue
  }
  set input [sta::find_pin [$inst getName]/A]
  set output [sta::find_pin [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
  set edge [expr {[string match *_inv_* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set far 0.0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set far [expr {max($far, [get_property $pin slew_max])}]
    }
  }
  puts [format "clock: stage %s %s, delay %.3f ns slow, %.3f ns fast, far slew %.3f ns slow%s" [$inst getName] \
    [[$inst getMaster] getName] [expr {[clock_arrival $output slow $edge] - [clock_arrival $input slow]}] \
    [expr {[clock_arrival $output fast $edge] - [clock_arrival $input fast]}] $far \
    [expr {$far > 0.15 ? ", over plan" : ""}]]
}
report_stage_timing "cts: trial route"
repair_timing -hold -hold_margin $hold_margin
report_stage_timing "cts: trial route hold repair"
report_run "cts: trial route" $start

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach index [dict keys $heads] {
    dict set targets $corner $index [expr {[dict get $estimated $corner $index] - [dict get $extracted $corner $index]}]
  }
}
balance_branches $targets
report_branches placement
report_run "cts: second balance" $start

hold_trunk_nets

# tree held where it was legalized
foreach inst [concat $tree_buffers $delay_buffers] {
  $inst setPlacementStatus FIRM
}
set tree_report [open [file join $reports cts_core_tree.tsv] w]
puts $tree_report "buffer\tcell\tx_um\ty_um\tloads"
foreach inst $tree_buffers {
  lassign [box_centre [$inst getBBox]] x y
  puts $tree_report [format "%s\t%s\t%.2f\t%.2f\t%d" [$inst getName] [[$inst getMaster] getName] $x $y \
    [expr {[llength [[output_net $inst] getITerms]] - 1}]]
}
close $tree_report

# setup and hold repair at both corners
report_stage_timing "cts: before repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_run "cts: setup repair" $start
repair_timing -hold -hold_margin $hold_margin
report_run "cts: hold repair" $start

# legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage_timing cts
report_clock_arrivals cts_core
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes slow > [file join $reports cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 -scenes fast > [file join $reports cts_hold.rpt]
report_design_area
puts [format "cts: utilization %.2f%%, %d instances" [utilization] [llength [$block getInsts]]]

write_db [stage_output cts]
report_run cts $start
