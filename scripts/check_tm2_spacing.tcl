foreach name {IN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(IN)]} {
  puts "ERROR: missing $::env(IN)"
  exit 1
}
read_db $::env(IN)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: $::env(IN) holds no block"
  exit 1
}
set layer_name TopMetal2
if {[[[ord::get_db] getTech] findLayer $layer_name] eq "NULL"} {
  puts "ERROR: no $layer_name in the technology of $::env(IN)"
  exit 1
}

set out [open $::env(OUT) w]
set die [$block getDieArea]
puts $out "block [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set shapes 0

proc emit {source owner x0 y0 x1 y1} {
  global out shapes
  puts $out [list shape $source $owner $x0 $y0 $x1 $y1]
  incr shapes
}

# via boxes on the layer, relative to the via origin, looked up once a via
proc via_boxes {via} {
  global via_cache layer_name
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($name) $boxes
  }
  return $via_cache($name)
}

proc emit_via {source owner via x y} {
  foreach box [via_boxes $via] {
    lassign $box x0 y0 x1 y1
    emit $source $owner [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# odb orientations as matrices on (x, y)
array set orient_matrix {
  R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
  MY {-1 0 0 1} MYR90 {0 -1 -1 0} MX {1 0 0 -1} MXR90 {0 1 1 0}
}

proc emit_placed {source owner inst x0 y0 x1 y1} {
  global orient_matrix
  lassign $orient_matrix([$inst getOrient]) a b c d
  lassign [[$inst getTransform] getOffset] dx dy
  set xs {}
  set ys {}
  foreach {x y} [list $x0 $y0 $x1 $y1 $x0 $y1 $x1 $y0] {
    lappend xs [expr {$a * $x + $b * $y + $dx}]
    lappend ys [expr {$c * $x + $d * $y + $dy}]
  }
  emit $source $owner [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# supply straps and their vias
foreach net [$block getNets] {
  set owner [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        emit_via via $owner $via $x $y
      } elseif {[[$box getTechLayer] getName] eq $layer_name} {
        emit strap $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# routed wires
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set owner [$net getName]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        emit_via wire_via $owner $via [$point x] [$point y]
      } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
        emit wire $owner [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# port pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        emit pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# pins and obstructions of placed masters
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists master_boxes($name)]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set master_boxes($name) $boxes
  }
  foreach box $master_boxes($name) {
    emit_placed cell [$inst getName] $inst {*}$box
  }
}

# fill
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq $layer_name} {
    set rect [$fill getRect]
    emit fill - [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

puts $out "end $shapes"
close $out
puts "dump: $shapes $layer_name shapes of [$block getName] from $::env(IN)"
