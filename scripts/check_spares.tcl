source [file join [file dirname [info script]] .. flow tcl settings.tcl]

set failed 0

proc fail {text} {
  global failed
  puts "FAIL: $text"
  incr failed
}

proc stop {text} {
  puts "FAIL: $text"
  puts "check_spares $::level: FAIL"
  exit 1
}

# group contents and the bound, as "Spare cells" in the specification gives them
set group_kinds {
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
set function_kinds {flop mux nand nor aoi inv}
set expected_groups [expr {$level eq "zs_part" ? 24 : 17}]
set bound_um 350.0
set tie_fanout 8

# database
if {![info exists ::env(IN)] || $::env(IN) eq ""} {
  stop "no database given (IN=build/$level/final.odb)"
}
set database $::env(IN)
if {![file isfile $database]} {
  stop "missing $database"
}
if {[catch {read_db $database} message]} {
  stop "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$database holds no block $level"
}
puts "read: $database"
set out [expr {[info exists ::env(OUT)] && $::env(OUT) ne "" ? $::env(OUT) : [file join $build reports]}]
file mkdir $out

# deliberate damage
set mutate [expr {[info exists ::env(MUTATE)] ? $::env(MUTATE) : ""}]
set first_group ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_flop$} [$inst getName]] && ($first_group eq "" || [$inst getName] < $first_group)} {
    set first_group [$inst getName]
  }
}
regsub {_flop$} $first_group {} first_group
if {$mutate in {removed floating} && $first_group eq ""} {
  stop "mutate: no spare group to damage"
}
if {$mutate eq "removed"} {
  set inst [$block findInst ${first_group}_flop]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  puts "mutate: removed [$inst getName]"
  odb::dbInst_destroy $inst
} elseif {$mutate eq "floating"} {
  set inst [$block findInst ${first_group}_mux]
  $inst setDoNotTouch 0
  [[$inst findITerm S] getNet] setDoNotTouch 0
  [$inst findITerm S] disconnect
  puts "mutate: disconnected [$inst getName]/S"
} elseif {$mutate ne ""} {
  stop "unknown MUTATE=$mutate (removed, floating)"
}

# groups by name
set groups {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+)_([a-z]+[0-9]?)$} $name -> group kind] || ![dict exists $group_kinds $kind]} {
    lappend strays $name
    continue
  }
  dict set groups $group $kind $inst
}
if {[llength $strays] > 0} {
  fail "[llength $strays] spare cells of no known kind, for example [lrange $strays 0 3]"
}
if {[dict size $groups] != $expected_groups} {
  fail "[dict size $groups] spare groups, $expected_groups planned"
}

# kinds, placement and connections
set core [$block getCoreArea]
set positions {}
set tie_counts {tielo 0 tiehi 0}
set rows {}
dict for {group cells} $groups {
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  set problems {}
  dict for {kind master} $group_kinds {
    if {![dict exists $cells $kind]} {
      lappend problems "$kind missing"
      continue
    }
    set inst [dict get $cells $kind]
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$kind is [[$inst getMaster] getName], not $master"
    }
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "$kind not placed in the core"
      continue
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
    regsub {[0-9]$} $kind {} base
    if {$base in $function_kinds} {
      dict lappend positions $base [list $x $y]
    } else {
      dict incr tie_counts $base
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match tie* $kind]} {
          if {$net eq "NULL"} {
            lappend problems "$kind/$pin drives nothing"
            continue
          }
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {$loads > $tie_fanout || [llength [$net getBTerms]] > 0} {
            lappend problems "$kind/$pin drives $loads pins, over $tie_fanout"
          }
          foreach load [$net getITerms] {
            if {![string match "spare_${group}_*" [[$load getInst] getName]]} {
              lappend problems "$kind/$pin drives [[$load getInst] getName]"
            }
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$kind/$pin is not open"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend problems "$kind/$pin floating"
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {![string match "spare_${group}_tie*" $driver]} {
        lappend problems "$kind/$pin on [$net getName], not tied in its group"
      }
    }
  }
  foreach problem [lrange $problems 0 2] {
    fail "group $group: $problem"
  }
  if {[llength $problems] > 3} {
    fail "group $group: [expr {[llength $problems] - 3}] more problems"
  }
  if {$count > 0} {
    lappend rows [list $group [expr {$x_sum / $count}] [expr {$y_sum / $count}] $count \
      [expr {[llength $problems] == 0 ? "pass" : "FAIL"}]]
  }
}

# distance bound
# Every standard cell of the function, centre to centre and Manhattan, to the nearest spare of each
# kind. At the top the repeaters and port buffers in the channels between the partitions and in the
# north margin, above the strip, are listed apart.
set strip_top 1e18
if {$level eq "zs_core"} {
  set strip_top [microns [[[lindex [macros_of zs_part] 0] getBBox] yMin]]
}
set covered 0
set margin_cells {}
set worst {}
foreach kind $function_kinds {
  dict set worst $kind [list 0.0 none]
  if {![dict exists $positions $kind]} {
    dict set positions $kind {}
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* $name]
      || [regexp {^sg13g2_(decap|fill|antenna)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y > $strip_top} {
    lappend margin_cells [list $name [format %.0f $x] [format %.0f $y]]
    continue
  }
  incr covered
  foreach kind $function_kinds {
    set nearest 1e18
    foreach spot [dict get $positions $kind] {
      lassign $spot sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $nearest $name]
    }
  }
}
if {$covered == 0} {
  fail "no standard cells to measure"
}
foreach kind $function_kinds {
  lassign [dict get $worst $kind] distance name
  if {$distance > $bound_um} {
    fail [format "%s: %s lies %.1f um from the nearest spare, over %.0f um" $kind $name $distance $bound_um]
  } else {
    puts [format "distance: %s worst %.1f um at %s, bound %.0f um" $kind $distance $name $bound_um]
  }
}
if {[llength $margin_cells] > 0} {
  puts "distance: [llength $margin_cells] cells in the channels and the north margin not measured"
}

# units of the top and their nearest group
set unit_rows {}
if {$level eq "zs_core"} {
  foreach {unit pattern} {"APB bridge" u_apb.* "merger" u_merge.* "stream station 0" u_station0.* "stream station 3" u_station3.*} {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        set x_sum [expr {$x_sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set y_sum [expr {$y_sum + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        incr count
      }
    }
    if {$count == 0} {
      fail "no placed cells of $pattern"
      continue
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set nearest 1e18
    set nearest_group none
    foreach row $rows {
      lassign $row group group_x group_y
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    lappend unit_rows [list $unit $nearest_group $nearest]
    puts [format "unit: %s centroid at %.1f %.1f um, group %s %.1f um away" $unit $x $y $nearest_group $nearest]
  }
}

# table
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]
      && ![regexp {^sg13g2_(decap|fill)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
set spare_cells [expr {[tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 3}]]}]
set table [open [file join $out spares_$level.rst] w]
puts $table "Spare cells of ``$level``, written by scripts/check_spares.tcl from [file tail $database]."
puts $table ""
puts $table "========== ======= =========================================="
puts $table "kind       cells   worst distance of a standard cell (um)"
puts $table "========== ======= =========================================="
foreach kind $function_kinds {
  puts $table [format "%-10s %-7d %.1f" $kind [llength [dict get $positions $kind]] [lindex [dict get $worst $kind] 0]]
}
foreach tie {tielo tiehi} {
  puts $table [format "%-10s %-7d %s" $tie [dict get $tie_counts $tie] -]
}
puts $table "========== ======= =========================================="
puts $table ""
puts $table [format "%d groups, %d spare cells, %.2f%% of %d standard cells; bound %.0f um." \
  [dict size $groups] $spare_cells [expr {100.0 * $spare_cells / max(1, $cells)}] $cells $bound_um]
puts $table ""
puts $table "========== ============ ============ ======="
puts $table "group      x (um)       y (um)       check"
puts $table "========== ============ ============ ======="
foreach row [lsort -dictionary -index 0 $rows] {
  lassign $row group x y count verdict
  puts $table [format "%-10s %-12.1f %-12.1f %s" $group $x $y $verdict]
}
puts $table "========== ============ ============ ======="
if {[llength $unit_rows] > 0} {
  puts $table ""
  puts $table "================== ========== ============================="
  puts $table "unit               group      distance from centroid (um)"
  puts $table "================== ========== ============================="
  foreach row $unit_rows {
    puts $table [format "%-18s %-10s %.1f" {*}$row]
  }
  puts $table "================== ========== ============================="
}
close $table
puts "table: [file join $out spares_$level.rst]"

# figures for the integration notes
set figures [open [file join $out spares_$level.tsv] w]
puts $figures "kind\tmaster\tcount\tworst_um"
foreach kind $function_kinds {
  set master [dict get $group_kinds [expr {$kind in {nand inv} ? "${kind}0" : $kind}]]
  puts $figures [format "%s\t%s\t%d\t%.1f" $kind $master [llength [dict get $positions $kind]] \
    [lindex [dict get $worst $kind] 0]]
}
foreach tie {tielo tiehi} {
  puts $figures [format "%s\tsg13g2_%s\t%d\t-" $tie $tie [dict get $tie_counts $tie]]
}
puts $figures [format "groups\t-\t%d\t%.0f" [dict size $groups] $bound_um]
puts $figures [format "share\t-\t%d\t%.2f" $cells [expr {100.0 * $spare_cells / max(1, $cells)}]]
close $figures

puts [format "spares: %d groups, %d cells, %.2f%% of %d standard cells" \
  [dict size $groups] $spare_cells [expr {100.0 * $spare_cells / max(1, $cells)}] $cells]
if {$failed > 0} {
  puts "check_spares $level: FAIL"
  exit 1
}
puts "check_spares $level: PASS"
