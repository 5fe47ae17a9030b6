# Station registers of the top's long buses, each group packed into rows at its planned place before
# global placement. Nothing in a station's nets holds its bits together: every bit is a chain of
# two-pin nets, whose length is the same anywhere along the path, so the placer spreads them over
# the strip at its low target density. The groups are fixed, so that the later stages leave them where
# the bus plan puts them.

set station_width 100.0

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

proc pin_centre {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "ERROR: [$inst getName] has no pin $pin"
    exit 1
  }
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  set bterm [find_port $name]
  if {$bterm eq "NULL"} {
    puts "ERROR: no port $name"
    exit 1
  }
  set box [$bterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# free row intervals, in dbu, taken as groups are placed
set row_free {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  dict set row_free $row [list [list [$box xMin] [$box xMax]]]
}

# Packs the registers row by row, from the row at y_start towards y_end, each row centred on x_centre
# and at most width wide. Cells keep the row's orientation. One free site follows every cell, because
# a station register that drives a long wire is sized up from sg13g2_sdfrbpq_1 to _2, one site wider,
# once every group is placed.
set station_registers {}

proc place_group {name insts x_centre y_start y_end width} {
  global row_free station_registers
  lappend station_registers {*}$insts
  if {[llength $insts] == 0} {
    puts "ERROR: station $name has no registers"
    exit 1
  }
  set rows {}
  dict for {row free} $row_free {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    if {$y >= min($y_start, $y_end) - 0.01 && $y + [microns [$box dy]] <= max($y_start, $y_end) + 0.01} {
      lappend rows [list $row $y]
    }
  }
  set rows [lsort -real -index 1 -[expr {$y_start > $y_end ? "decreasing" : "increasing"}] $rows]
  set x0 [dbu [expr {$x_centre - $width / 2.0}]]
  set x1 [dbu [expr {$x_centre + $width / 2.0}]]
  set queue $insts
  set xmin 1e12
  set ymin 1e12
  set xmax -1e12
  set ymax -1e12
  foreach entry $rows {
    if {[llength $queue] == 0} {
      break
    }
    set row [lindex $entry 0]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set intervals [dict get $row_free $row]
    set kept {}
    foreach interval $intervals {
      lassign $interval free0 free1
      set start [expr {max($free0, $x0)}]
      set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
      set stop [expr {min($free1, $x1)}]
      set x $start
      while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $stop} {
          break
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
        set x [expr {$x + $cell_width + $site}]
        set queue [lrange $queue 1 end]
      }
      if {$x > $start} {
        if {$start > $free0} {
          lappend kept [list $free0 $start]
        }
        if {$x < $free1} {
          lappend kept [list $x $free1]
        }
      } else {
        lappend kept $interval
      }
    }
    dict set row_free $row $kept
  }
  if {[llength $queue] > 0} {
    puts "ERROR: station $name: [llength $queue] registers find no room between y $y_start and $y_end"
    exit 1
  }
  puts [format "station: %-24s %3d registers in x %.1f to %.1f, y %.1f to %.1f, placed over x %.1f to %.1f, y %.1f to %.1f" \
    $name [llength $insts] [microns $x0] [microns $x1] [expr {min($y_start, $y_end)}] [expr {max($y_start, $y_end)}] \
    [microns $xmin] [microns $xmax] [microns $ymin] [microns $ymax]]
}

# floorplan anchors
set parts [macros_of zs_part]
set buffers [macros_of RM_IHPSG13_2P_512x32*]
if {[llength $parts] != 4 || [llength $buffers] != 2} {
  puts "ERROR: expected four partitions and two output buffer SRAMs"
  exit 1
}
set core [$block getCoreArea]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set part_y0 [microns [[[lindex $parts 0] getBBox] yMin]]
set foot_y [expr {$part_y0 - $halo}]
set channel_x [expr {([microns [[[lindex $parts 1] getBBox] xMax]] + [microns [[[lindex $parts 2] getBBox] xMin]]) / 2.0}]
set buffer_top [microns [[[lindex $buffers 0] getBBox] yMax]]
set gap_x [expr {([microns [[[lindex $buffers 0] getBBox] xMax]] + [microns [[[lindex $buffers 1] getBBox] xMin]]) / 2.0}]
set cal_out_x [expr {([lindex [port_centre {cal_out_data[0]}] 0] + [lindex [port_centre cal_out_valid] 0]) / 2.0}]

# calibration pass-through
# The foot station sits under the central channel, the middle one halfway down the gap between the
# output SRAMs, and the last one at the south edge over its pins.
set cal_height [expr {$buffer_top - $core_y0}]
place_group cal_foot [registers_matching {^u_calpipe\.cal_foot_}] $channel_x $foot_y [expr {$foot_y - 80.0}] 80.0
place_group cal_mid [registers_matching {^u_calpipe\.cal_mid_}] $gap_x \
  [expr {$core_y0 + $cal_height / 2.0 + 40.0}] [expr {$core_y0 + $cal_height / 2.0 - 40.0}] 80.0
place_group cal_pin [registers_matching {^u_calpipe\.cal_out_}] $cal_out_x $core_y0 [expr {$core_y0 + 80.0}] 80.0

# reset stations beside each partition's reset pin, and the configuration drops beside its bus pins
set index 0
foreach part $parts {
  set reset_x [lindex [pin_centre $part rst_n] 0]
  place_group "reset_part_n\[$index\]" [registers_matching "^reset_part_n\\\\?\\\[$index\\\\?\\\]"] \
    $reset_x $foot_y [expr {$foot_y - 20.0}] 20.0
  set cfg_x [expr {([lindex [pin_centre $part {cfg_addr[0]}] 0] + [lindex [pin_centre $part cfg_write] 0]) / 2.0}]
  place_group "g_drop\[$index\]" [registers_matching "^u_cfgbus\\.g_drop\\\\?\\\[$index\\\\?\\\]\\."] \
    $cfg_x $foot_y [expr {$foot_y - 60.0}] $station_width
  incr index
}

# configuration bus: the first outbound and last return stage at the east end, the shared middle
# stages at the centre, so that no segment runs more than half the strip
set east_x [expr {$core_x1 - 40.0 - $station_width / 2.0}]
place_group cfg_east [registers_matching {^u_cfgbus\.(down1_|ack|rdata)}] $east_x 190.0 130.0 $station_width
set centre_x [expr {$channel_x + 40.0 + $station_width / 2.0}]
place_group cfg_centre [registers_matching {^u_cfgbus\.(down2_|up2_|answer_q)}] $centre_x $foot_y [expr {$foot_y - 60.0}] \
  $station_width

# core reset: synchronizer at the east pin, trunk stations at even steps to the centre
set reset_pin [port_centre rst_n]
set sync_x [expr {[lindex $reset_pin 0] - 60.0}]
set sync_y [lindex $reset_pin 1]
place_group reset_sync [registers_matching {^u_reset_sync\.}] $sync_x [expr {$sync_y + 10.0}] [expr {$sync_y - 10.0}] 20.0
set trunk_y [expr {$foot_y - 60.0}]
foreach step {1 2} {
  set x [expr {$sync_x + ($centre_x - $sync_x) * $step / 3.0}]
  place_group "reset_trunk$step" [registers_matching "^reset_trunk${step}_n"] $x $trunk_y [expr {$trunk_y - 20.0}] 20.0
}
place_group reset_trunk3 [registers_matching {^reset_(trunk3|top)_n|^reset_top_local_n}] $centre_x $trunk_y \
  [expr {$trunk_y - 20.0}] 40.0

# stream stations halfway between the outer partitions' stream pins and the near edge of their queue's SRAM
foreach {station part_index buffer_index side} {u_station0 0 0 xMin u_station3 3 1 xMax} {
  set stream_x [lindex [pin_centre [lindex $parts $part_index] stream_valid] 0]
  set edge_x [microns [[[lindex $buffers $buffer_index] getBBox] $side]]
  place_group $station [registers_matching "^$station\\."] [expr {($stream_x + $edge_x) / 2.0}] $foot_y \
    [expr {$foot_y - 80.0}] $station_width
}

# station drive
# Repair never resizes a fixed cell, so each station register is sized here for its planned load: the
# wire to the fixed points that it reaches directly or through up to four gates (stations, macro pins and
# ports)
# and the pins that it drives. A register whose net reaches a gate that fans out to more than 64 pins
# drives that tree's root, which the placer puts among its loads, so a quarter of the strip is planned
# for it. Above 62 fF sg13g2_sdfrbpq_1 gives
# more than 0.4 ns of slew at the slow corner, and the register takes sg13g2_sdfrbpq_2, of twice the
# drive and one site wider.
set wire_ff_per_um 0.173
set strong_load_ff 62.0
set tree_fanout 64
set strong_master [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set quarter_um [expr {[microns [[$block getDieArea] dx]] / 4.0}]

proc pin_capacitance_ff {iterm} {
  set pins [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pins] == 0} {
    return 0.0
  }
  return [expr {[get_property [lindex $pins 0] capacitance] * 1.0}]
}

proc fixed_place {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}}]
}

# cell edges by row, so that a register at a row's end grows only into a free site
set row_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_is_free {inst} {
  global row_cells
  set box [$inst getBBox]
  set site [[[$inst getMaster] getSite] getWidth]
  foreach cell [dict get $row_cells [$box yMin]] {
    lassign $cell x0 x1
    if {$x0 >= [$box xMax] && $x0 < [$box xMax] + $site} {
      return 0
    }
  }
  return 1
}

set sized 0
set largest {0.0 none}
foreach inst $station_registers {
  set master [$inst getMaster]
  if {[$master getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    continue
  }
  lassign [pin_centre $inst Q] x0 y0
  set xs [list $x0]
  set ys [list $y0]
  set pins_ff 0.0
  set tree 0
  foreach iterm [$output getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    set pins_ff [expr {$pins_ff + [pin_capacitance_ff $iterm]}]
    if {[fixed_place $sink]} {
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend xs $x
      lappend ys $y
      continue
    }
    set front [list $sink]
    set seen [dict create [$sink getName] 1]
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
      set next_front {}
      foreach gate $front {
        foreach gate_output [$gate getITerms] {
          set next [$gate_output getNet]
          if {![$gate_output isOutputSignal] || $next eq "NULL"} {
            continue
          }
          if {[llength [$next getITerms]] > $tree_fanout + 1} {
            set tree 1
            continue
          }
          foreach far [$next getITerms] {
            set far_inst [$far getInst]
            if {$far_inst eq $gate || [dict exists $seen [$far_inst getName]]} {
              continue
            }
            dict set seen [$far_inst getName] 1
            if {[fixed_place $far_inst]} {
              set box [$far getBBox]
              lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
              lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {![[$far_inst getMaster] isSequential]} {
              lappend next_front $far_inst
            }
          }
          foreach bterm [$next getBTerms] {
            lassign [port_centre [$bterm getName]] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      set front $next_front
    }
  }
  foreach bterm [$output getBTerms] {
    lassign [port_centre [$bterm getName]] x y
    lappend xs $x
    lappend ys $y
    set pins_ff [expr {$pins_ff + 20.0}]
  }
  set wire_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$tree} {
    set wire_um [expr {max($wire_um, $quarter_um)}]
  }
  set load_ff [expr {$wire_um * $wire_ff_per_um + $pins_ff}]
  if {$load_ff > [lindex $largest 0]} {
    set largest [list $load_ff [$inst getName]]
  }
  if {$load_ff > $strong_load_ff} {
    if {![site_is_free $inst]} {
      puts "ERROR: station register [$inst getName] has no free site to grow into"
      exit 1
    }
    $inst swapMaster $strong_master
    incr sized
  }
}
puts [format "station: %d of %d registers sized to sg13g2_sdfrbpq_2, largest planned load %.0f fF at %s" \
  $sized [llength $station_registers] {*}$largest]
