source [file join [file dirname [info script]] .. flow tcl settings.tcl]

# output slew of every station register at the slow corner, on the flow's extraction of the routed top
read_stage_database $::env(ODB) both
need_file $::env(SPEF)
read_spef -corner slow $::env(SPEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rows {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "FIRM" || [$master isBlock] || ![$master isSequential]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/Q]
  set net [[$inst findITerm Q] getNet]
  if {$pin eq "" || $net eq "NULL"} {
    puts "ERROR: station register [$inst getName] has no driven Q"
    exit 1
  }
  lappend rows [list [get_property $pin slew_max] [$inst getName] [$master getName]]
  dict incr masters [$master getName]
}
if {[llength $rows] == 0} {
  puts "ERROR: no station register found"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "station drive: [llength $rows] station registers, [join [lmap {name count} $masters {format "%d %s" $count $name}] {, }]"
foreach row [lrange $rows 0 4] {
  puts [format "station drive: %.3f ns at %s (%s)" {*}$row]
}
