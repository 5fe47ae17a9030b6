# Spare cell groups, fixed on free sites before global placement, so that the placer spreads the
# function around them. Every input is held by a tie cell of its own group and every output is left
# open, so a metal-only change can take any cell by cutting a tie net and routing to its pins.

set spare_kinds {
  flop sg13g2_sdfrbpq_1
  mux sg13g2_mux2_1
  nand0 sg13g2_nand2_2
  nand1 sg13g2_nand2_2
  nor sg13g2_nor2_2
  aoi sg13g2_a21oi_2
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  tielo0 sg13g2_tielo
  tielo1 sg13g2_tielo
  tiehi sg13g2_tiehi
}

# Reset is tied inactive and the nand2 and a21oi inputs high, everything else low. Liberty limits a tie
# cell to a fanout of 8, so the 19 inputs take two tie-low cells and one tie-high.
set spare_ties {
  tiehi {flop/RESET_B nand0/A nand0/B nand1/A nand1/B aoi/A1 aoi/A2 aoi/B1}
  tielo0 {flop/CLK flop/D flop/SCD flop/SCE mux/A0 mux/A1 mux/S nor/A}
  tielo1 {nor/B inv0/A inv1/A}
}

set spare_block [ord::get_db_block]
set spare_site [dbu $site_width]
set spare_row_height [dbu $row_height]

# free intervals of every row
# A row loses the span of every placed standard cell on it, and of every macro and placement blockage
# that overlaps it. Beside an SRAM the span reaches one site past the halo, because the routing stage
# widens the keep-out there by a site (NW.b1) and cannot move a fixed cell out of it.
set spare_taken {}
set spare_obstacles {}
set sram_clearance [dbu [expr {$halo + $site_width}]]
foreach inst [$spare_block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set margin [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $sram_clearance : 0}]
    lappend spare_obstacles [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    continue
  }
  dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set spare_free {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans {}
  if {[dict exists $spare_taken $y]} {
    set spans [dict get $spare_taken $y]
  }
  foreach obstacle $spare_obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > $y} {
      lappend spans [list $x0 $x1]
    }
  }
  set free {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 <= $x || $x0 >= [$box xMax]} {
      continue
    }
    if {$x0 > $x} {
      lappend free [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$x < [$box xMax]} {
    lappend free [list $x [$box xMax]]
  }
  dict set spare_free $row [list $y $free]
}

# Finds the free position nearest to a point for a cell of the given width, within 150 um in y,
# and takes it out of its row.
proc take_site {x y width} {
  global spare_free spare_site spare_row_height
  set window [dbu 150.0]
  set best {}
  set best_distance 1e18
  dict for {row entry} $spare_free {
    lassign $entry row_y intervals
    set dy [expr {abs($row_y + $spare_row_height / 2 - $y)}]
    if {$dy > $window || $dy >= $best_distance} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    set index 0
    foreach interval $intervals {
      lassign $interval x0 x1
      set low [expr {$origin + int(ceil(double($x0 - $origin) / $spare_site)) * $spare_site}]
      set high [expr {$origin + int(floor(double($x1 - $width - $origin) / $spare_site)) * $spare_site}]
      if {$high >= $low} {
        set left [expr {$x - $width / 2}]
        set left [expr {$origin + round(double($left - $origin) / $spare_site) * $spare_site}]
        set left [expr {min(max($left, $low), $high)}]
        set distance [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $index $left]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best row index left
  lassign [dict get $spare_free $row] row_y intervals
  lassign [lindex $intervals $index] x0 x1
  set pieces {}
  if {$left > $x0} {
    lappend pieces [list $x0 $left]
  }
  if {$left + $width < $x1} {
    lappend pieces [list [expr {$left + $width}] $x1]
  }
  set intervals [lreplace $intervals $index $index {*}$pieces]
  dict set spare_free $row [list $row_y $intervals]
  return [list $row $left]
}

proc compare_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# group centres
# The partition takes a grid of 6 by 4 groups over its core. The top's logic lies in the south strip,
# from its westmost station to the east edge, which the output SRAMs narrow to a band above them. The
# strip is cut into the spans west of, over, between and east of the SRAMs, and each span gets one row of
# groups at its band's middle, spaced so that no cell of the band lies farther than the bound, less
# 10 um for the spread of a group, from a centre. A centre that falls on a macro moves to the nearest
# free sites.
set spare_bound 350.0
set spare_spread 10.0
set core [$spare_block getCoreArea]
set centres {}
if {$level eq "zs_part"} {
  set columns 6
  set rows 4
  set pitch_x [expr {[$core dx] / double($columns)}]
  set pitch_y [expr {[$core dy] / double($rows)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list ${row}_$column [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}] \
        [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]]
    }
  }
} else {
  # the strip starts at the core's west edge, where the clock tree puts its first stages beside the pins
  set strip_y1 [[[lindex [macros_of zs_part] 0] getBBox] yMin]
  set strip_x0 [$core xMin]
  set spans {}
  set x $strip_x0
  set index 0
  foreach buffer [lsort -command compare_x [macros_of RM_IHPSG13_2P_512x32*]] {
    set box [$buffer getBBox]
    lappend spans [list [expr {$index == 0 ? "west" : "gap"}] $x [$box xMin] [$core yMin]]
    lappend spans [list sram$index [$box xMin] [$box xMax] [expr {[$box yMax] + [dbu $halo]}]]
    set x [$box xMax]
    incr index
  }
  lappend spans [list east $x [$core xMax] [$core yMin]]
  foreach span $spans {
    lassign $span name x0 x1 y0
    set reach [expr {[dbu $spare_bound] - [dbu $spare_spread] - ($strip_y1 - $y0) / 2.0}]
    set columns [expr {int(ceil(($x1 - $x0) / (2.0 * $reach)))}]
    set pitch [expr {($x1 - $x0) / double($columns)}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list ${name}_$column [expr {round($x0 + ($column + 0.5) * $pitch)}] \
        [expr {round(($y0 + $strip_y1) / 2.0)}]]
    }
  }

  # each stream station gets a group of its own at its centroid
  foreach {unit pattern} {station0 u_station0.* station3 u_station3.*} {
    set x_sum 0
    set y_sum 0
    set count 0
    foreach inst [$spare_block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      puts "ERROR: spares: no placed cells of $pattern"
      exit 1
    }
    lappend centres [list $unit [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  }
}

# groups
set spare_count 0
set tie_count 0
foreach centre $centres {
  lassign $centre group x y
  set cells {}
  foreach {kind master_name} $spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    set place [take_site $x $y [$master getWidth]]
    if {$place eq {}} {
      puts "ERROR: spares: no free site for $kind of group $group near [microns $x] [microns $y] um"
      exit 1
    }
    lassign $place row left
    set inst [odb::dbInst_create $spare_block $master spare_${group}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    dict set cells $kind $inst
    incr spare_count
  }
  dict for {tie pins} $spare_ties {
    set tie_inst [dict get $cells $tie]
    set net [odb::dbNet_create $spare_block spare_${group}_${tie}_net]
    [$tie_inst findITerm [expr {$tie eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
    foreach pin $pins {
      lassign [split $pin /] kind terminal
      set iterm [[dict get $cells $kind] findITerm $terminal]
      if {$iterm eq "NULL"} {
        puts "ERROR: spares: [dict get $cells $kind] has no pin $terminal"
        exit 1
      }
      $iterm connect $net
    }
    incr tie_count
  }
  puts [format "spares: group %-8s at %.1f %.1f um" $group [microns $x] [microns $y]]
}
global_connect

# Gates and tie cells are kept from repair by dont_touch, and their tie nets from buffering. The
# flip-flops are left unmarked, because the tree builder stops on a marked register (ODB-0370). An
# unclocked flip-flop with an open output is on no timing path, so repair has no reason to size it.
set marked {}
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend marked [$inst getName]
  }
}
set_dont_touch [get_cells $marked]
set_dont_touch [get_nets spare_*]

set placed 0
foreach inst [$spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr placed
  }
}
puts [format "spares: %d groups, %d cells with %d tie cells, %.2f%% of the netlist's %d cells before repair" \
  [llength $centres] $spare_count $tie_count [expr {100.0 * $spare_count / $placed}] $placed]
