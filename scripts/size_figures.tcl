source [file join [file dirname [info script]] .. flow tcl settings.tcl]

# cells and utilization of one stage database, fill and decap cells aside, as the sign-off counts them,
# with the spare cells apart from the function
read_db $::env(ODB)
set cells 0
set spares 0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } else {
    incr cells
  }
}
if {[core_area] > 0} {
  set spare_share [expr {100.0 * $spare_area / [core_area]}]
  puts [format "size: %s %s, %d function cells, %d spare cells, utilization %.2f%% with %.2f%% of spares" \
    $level $::env(STAGE) $cells $spares [utilization] $spare_share]
} else {
  puts [format "size: %s %s, %d function cells, %d spare cells" $level $::env(STAGE) $cells $spares]
}
