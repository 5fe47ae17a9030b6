read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# gate and diffusion area of every master pin
# gate areas of the default oxide model only, the largest entry of a pin, since the entries of one pin
# name the same gates on each layer
proc read_pin_areas {path areas_name} {
  upvar $areas_name areas
  set stream [open $path]
  set macro ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)\s*$} $line -> name]} {
      set macro $name
      dict set areas $macro {}
    } elseif {$macro ne "" && $pin eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      set oxide OXIDE1
      dict set areas $macro $pin {gate 0.0 diff 0.0}
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin eq "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $macro} {
      set macro ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAMODEL\s+(\S+)\s*;} $line -> model]} {
      set oxide $model
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s} $line -> kind value]} {
      set kind [string tolower $kind]
      if {$kind eq "gate" && $oxide ne "OXIDE1"} {
        continue
      }
      if {$value > [dict get $areas $macro $pin $kind]} {
        dict set areas $macro $pin $kind $value
      }
    }
  }
  close $stream
}

# the Tcl binding cannot pass the lists that the antenna model getters fill, so each library of the
# database is written out as LEF by odb and its pin areas are read back
set areas [dict create]
if {[info exists ::env(MUTATE)] && $::env(MUTATE) eq "no_gates"} {
  puts "mutate: no_gates, the antenna areas of the libraries are not read"
} else {
  foreach library [[ord::get_db] getLibs] {
    close [file tempfile path lef_antenna.lef]
    odb::write_lef $library $path
    read_pin_areas $path areas
    file delete $path
  }
}

# the partition's annotated view, whose pins stand for the wiring and gates inside it
if {[info exists ::env(PART_LEF)] && $::env(PART_LEF) ne ""} {
  if {![file readable $::env(PART_LEF)]} {
    fail "cannot read $::env(PART_LEF)"
    exit 1
  }
  set view [dict create]
  read_pin_areas $::env(PART_LEF) view
  dict for {macro macro_areas} $view {
    if {[[ord::get_db] findMaster $macro] eq "NULL"} {
      fail "$::env(PART_LEF) holds $macro, which the database does not use"
    }
    dict set areas $macro $macro_areas
  }
  set annotated [dict keys $view]
} else {
  set annotated {}
}

# union of rectangles, strip by strip
proc union_area {rectangles} {
  set xs {}
  foreach rectangle $rectangles {
    lappend xs [lindex $rectangle 0] [lindex $rectangle 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rectangle $rectangles {
      lassign $rectangle xl yl xh yh
      if {$xl <= $left && $xh >= $right} {
        lappend spans [list $yl $yh]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $reach} {
        continue
      }
      set covered [expr {$covered + $high - max($low, $reach)}]
      set reach $high
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

proc segment {x1 y1 extension1 x2 y2 extension2 width} {
  set half [expr {$width / 2.0}]
  if {$x1 == $x2} {
    if {$y1 > $y2} {
      lassign [list $y2 $extension2 $y1 $extension1] y1 extension1 y2 extension2
    }
    return [list [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x1 + $half}] [expr {$y2 + $extension2}]]
  }
  if {$y1 != $y2} {
    return {}
  }
  if {$x1 > $x2} {
    lassign [list $x2 $extension2 $x1 $extension1] x1 extension1 x2 extension2
  }
  return [list [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y1 + $half}]]
}

proc layer_width {layer rule} {
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set extension [$layer_rule getWireExtension]
      set width [$layer_rule getWidth]
      return [list $width [expr {$extension > 0 ? $extension : $width / 2.0}]]
    }
  }
  return [list [$layer getWidth] [expr {[$layer getWidth] / 2.0}]]
}

# shapes of a routed wire by layer: segments with their end extensions, via boxes and patches
# the decoder's getRect has output arguments that Tcl cannot pass, so the patch offsets are read from the
# wire's own words, the opcode (14) and its three operands (11), in the order the decoder meets them
proc wire_shapes {wire shapes_name} {
  upvar $shapes_name shapes
  set name [[$wire getNet] getName]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} {
      continue
    }
    if {$index + 3 >= [$wire length]} {
      fail "$name: a patch at word $index has no operands"
      return
    }
    foreach operand {1 2 3} {
      if {([$wire getOpcode [expr {$index + $operand}]] & 31) != 11} {
        fail "$name: a patch at word $index has no operands"
        return
      }
    }
    lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set point {}
  set used 0
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        set layer [$decoder getLayer]
        set rule NULL
        lassign [layer_width $layer $rule] width extension
        set point {}
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
          set own $extension
        } else {
          lassign [$decoder getPoint_ext] x y own
        }
        if {$point ne {} && ([lindex $point 0] != $x || [lindex $point 1] != $y)} {
          set rectangle [segment {*}$point $x $y $own $width]
          if {$rectangle eq {}} {
            fail "$name: a diagonal segment on [$layer getName]"
            return
          }
          dict lappend shapes [$layer getName] $rectangle
        }
        set point [list $x $y $own]
      }
      6 - 7 {
        if {$opcode == 6} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        lassign $point x y
        foreach box [$via getBoxes] {
          dict lappend shapes [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] \
            [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        lassign [layer_width $layer $rule] width extension
        set point [list $x $y $extension]
      }
      8 {
        if {$used >= [llength $patches]} {
          fail "$name: the decoder meets more patches than the wire holds"
          return
        }
        lassign [lindex $patches $used] x1 y1 x2 y2
        incr used
        lassign $point x y
        dict lappend shapes [$layer getName] [list [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
          [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
      }
      9 - 10 {
        # pin marks
      }
      11 {
        set rule [[$decoder getRule] getNonDefaultRule]
        lassign [layer_width $layer $rule] width extension
      }
      12 {
        break
      }
      default {
        fail "$name: wire opcode $opcode is not read by this script"
        return
      }
    }
  }
  if {$used != [llength $patches]} {
    fail "$name: the decoder met $used of [llength $patches] patches"
  }
}

# figures of every signal pin
set output [open $::env(OUT) w]
puts $output "# written by scripts/lef_antenna.tcl from $::env(DB)"
puts $output [join {pin direction cells item layer area_um2} "\t"]
set pins 0
set unread 0
set through 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pin_layers [lsort [dict keys $shapes]]
  set gate 0.0
  set diff 0.0
  set cells 0
  set view_pins 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr cells
      set figures {gate 0.0 diff 0.0}
      if {[dict exists $areas [$master getName] [$mterm getName]]} {
        set figures [dict get $areas [$master getName] [$mterm getName]]
      }
      if {[$master getName] in $annotated} {
        incr view_pins
      } elseif {[$master isBlock] && [$mterm getIoType] eq "INPUT" && [dict get $figures gate] == 0
                && [dict get $figures diff] == 0} {
        fail "$name reaches [[$iterm getInst] getName]/[$mterm getName], a block pin without antenna areas"
      }
      set gate [expr {$gate + [dict get $figures gate]}]
      set diff [expr {$diff + [dict get $figures diff]}]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      wire_shapes $wire shapes
    }
  }
  incr pins
  if {$cells == 0} {
    incr unread
  }
  if {$view_pins > 0} {
    incr through
  }

  set direction [$bterm getIoType]
  foreach layer $pin_layers {
    puts $output [join [list $name $direction $cells gate $layer [format %.5f $gate]] "\t"]
    puts $output [join [list $name $direction $cells diff $layer [format %.5f $diff]] "\t"]
  }
  foreach layer [lsort [dict keys $shapes]] {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set item [expr {[$tech_layer getType] eq "CUT" ? "cut" : "metal"}]
    set area [expr {[union_area [dict get $shapes $layer]] / double($dbu * $dbu)}]
    puts $output [join [list $name $direction $cells $item $layer [format %.5f $area]] "\t"]
  }
}
close $output

set summary "lef_antenna: $pins signal pins of [$block getName] in $::env(OUT), $unread reach no cell"
if {$annotated ne {}} {
  append summary ", $through reach a pin of [join $annotated {, }]"
}
puts $summary
if {$failures > 0} {
  puts "FAIL: $failures problems in [$block getName]"
  exit 1
}
