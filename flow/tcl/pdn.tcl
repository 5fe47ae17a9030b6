source [file join [file dirname [info script]] settings.tcl]

set start [clock seconds]
read_stage_database [stage_input floorplan]
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Budget for the grid below: 18.6 mW a partition and 17.5 mW of top logic and SRAMs, 91.9 mW in all at
# the sign-off workload of release_1, so 85 mA on each net when taken at the slow corner's 1.08 V. The
# shares of the 3% static drop at 1.08 V are 16.2 mV in the partition and 15.1 mV at the top.

if {$level eq "zs_part"} {
  # partition grid, TopMetal1 straps as supply pins
  # Each rail segment between straps of one net is 50 um long and carries about 0.06 uA/um, and each
  # rail-to-strap via stack about 3 uA through some 21 ohm, so rails and stacks stay below 0.1 mV,
  # far inside 16.2 mV. Four via columns a stack carry that and leave Metal2 and Metal4 free beside it.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 10.0
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

  # SRAM grid
  # The SRAM supply pins run upright on Metal4 over the whole macro, so horizontal Metal5 straps
  # cross them. A 512x16 at 120 MHz draws under 10 mA, about 1 mA a strap, which costs well under 1 mV.
  define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo 0
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
} else {
  # top grid, TopMetal2 fed from the die's east and west edges
  # The TopMetal2 straps run the whole 4.9 mm and every point draws alike, so the drop at the
  # centre is I * R_sheet * L / (8 * W) for a total strap width W of one net. The 9 straps of 28 um a
  # net (W = 252 um) give 0.085 * 0.0145 * 4890 / (8 * 252) = 3.0 mV of the top's 15.1 mV. They were
  # sized for an early 400 mW budget, so they are four times wider than 85 mA needs. The rest covers
  # TopMetal1, the vias and the north margin pair, where the sign-off finds the worst point.
  # Straps wider than 5 um need 5 um to a neighbour over a run of more than 50 um (TM2.bR). There
  # is no ring: the strap ends on the die edge are the supply pins.
  set die [$block getDieArea]
  set die_height [microns [$die dy]]
  set tm2_straps 9
  set tm2_width 28.0
  set tm2_spacing 5.0
  set tm2_pitch [expr {floor($die_height / $tm2_straps / 4.0) * 4.0}]
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.0 -pitch 50.0 -offset 10.0
  add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
    -offset [expr {$tm2_pitch / 2.0 - $tm2_width - $tm2_spacing / 2.0}] -extend_to_boundary

  # north margin pair
  # The partitions cut off the TopMetal1 straps of the margin rows, so the margin gets straps of its
  # own. At 4 um they need only the 2 um spacing, and the margin draws little current.
  set core [$block getCoreArea]
  set part_top 0
  foreach inst [macros_of zs_part] {
    set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
  }
  set margin_middle [expr {([microns $part_top] + [microns [$core yMax]]) / 2.0}]
  add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 2.0 -pitch $die_height \
    -offset [expr {$margin_middle - 5.0 - [microns [$core yMin]]}] -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # partitions: only vias onto their TopMetal1 pins
  define_pdn_grid -name partitions -macro -instances [list u_part0 u_part1 u_part2 u_part3] -grid_over_boundary -halo 0
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

  # output buffer SRAMs
  define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo 0
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

pdngen

if {$level eq "zs_core"} {
  # supply pins at the TopMetal2 strap ends only
  # Pins over the whole strap would feed it everywhere and hide the drop along the strip.
  set end_length [dbu 10.0]
  set die_x0 [$die xMin]
  set die_x1 [$die xMax]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set ends 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        foreach {x0 x1} [list $die_x0 [expr {$die_x0 + $end_length}] [expr {$die_x1 - $end_length}] $die_x1] {
          if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax]
            $pin setPlacementStatus FIRM
            incr ends
          }
        }
      }
    }
    puts "pdn: $name enters at $ends TopMetal2 strap ends"
    if {$ends == 0} {
      puts "ERROR: $name has no TopMetal2 strap on the die edge"
      exit 1
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_output pdn]
report_run pdn $start
