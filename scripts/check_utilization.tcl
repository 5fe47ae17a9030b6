set ::env(LEVEL) zs_part
source [file join [file dirname [info script]] .. flow tcl settings.tcl]

proc fail {text} {
  puts "FAIL: $text"
  puts "check_utilization: FAIL"
  exit 1
}

# database
if {![info exists ::env(IN)] || $::env(IN) eq ""} {
  fail "no partition database given (IN=build/zs_part/place.odb or final.odb)"
}
set database $::env(IN)
if {![file isfile $database]} {
  fail "missing $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
if {[$block getName] ne "zs_part"} {
  fail "$database holds [$block getName], not zs_part"
}
puts "read: $database"

# deliberate damage: a quarter more standard-cell area, as unplaced flip-flops
if {[info exists ::env(MUTATE)] && $::env(MUTATE) ne ""} {
  if {$::env(MUTATE) ne "cells"} {
    fail "unknown MUTATE=$::env(MUTATE) (cells)"
  }
  set master [[ord::get_db] findMaster sg13g2_dfrbp_1]
  set added [expr {int(0.25 * [cell_area] / ([microns [$master getWidth]] * [microns [$master getHeight]]))}]
  for {set index 0} {$index < $added} {incr index} {
    odb::dbInst_create $block $master mutate_extra_$index
  }
  puts "mutate: added $added sg13g2_dfrbp_1, unplaced"
}

# areas
set cells 0
set cell_count 0
set macros 0
set macro_count 0
set spacers 0
set spacer_count 0
set spares 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    incr macro_count
  } elseif {[$master isFiller]} {
    set spacers [expr {$spacers + $area}]
    incr spacer_count
  } elseif {[string match spare_* [$inst getName]]} {
    set spares [expr {$spares + $area}]
    incr spare_count
  } else {
    set cells [expr {$cells + $area}]
    incr cell_count
  }
}
set core [core_area]
if {$core <= 0.0 || $cell_count == 0 || $macro_count == 0} {
  fail [format "nothing to measure: core %.1f um2, %d standard cells, %d macros" $core $cell_count $macro_count]
}
set utilization [expr {100.0 * ($cells + $macros) / $core}]
puts [format "area: core %.1f um2, standard cells %.1f um2 (%d), macros %.1f um2 (%d)" \
  $core $cells $cell_count $macros $macro_count]
puts [format "area: fill and decap %.1f um2 (%d), not counted" $spacers $spacer_count]
puts [format "area: spare cells %.1f um2 (%d), %.2f%% of the core, not counted" $spares $spare_count \
  [expr {100.0 * $spares / $core}]]

# bounds around the floorplan's target
# The plan is the share of the partition's core that the synthesized netlist's function cells and
# macros are to take at the floorplan; the outline is fixed, and its row count is set for the plan. Spare cells are placed later and are not counted, fill and decaps
# neither. The lower bound is one point under the plan. Clock tree, hold buffers and timing repair
# add up to 20% to the standard-cell area on this kit, so the upper bound lets the share of the core
# that the plan gives to standard cells grow by 20% and no more.
set plan [expr {100.0 * $target_utilization}]
set macro_share [expr {100.0 * $macros / $core}]
set lower [expr {$plan - 1.0}]
set upper [expr {$plan + 0.20 * ($plan - $macro_share)}]
puts [format "utilization: %.2f%% of function cells and macros, plan %.0f%% at the floorplan, allowed %.2f%% to %.2f%% (macros %.2f%% of the core), spares %.2f%% more" \
  $utilization $plan $lower $upper $macro_share [expr {100.0 * $spares / $core}]]

if {$utilization < $lower || $utilization > $upper} {
  fail [format "utilization %.2f%% outside %.2f%% to %.2f%%" $utilization $lower $upper]
}
puts "check_utilization: PASS"
