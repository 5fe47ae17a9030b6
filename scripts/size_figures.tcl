source [file join [file dirname [info script]] .. flow tcl settings.tcl]

# cells and utilization of one stage database, fill and decap cells aside, as the sign-off counts them
read_db $::env(ODB)
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
}
if {[core_area] > 0} {
  puts [format "size: %s %s, %d cells, utilization %.2f%%" $level $::env(STAGE) $cells [utilization]]
} else {
  puts [format "size: %s %s, %d cells" $level $::env(STAGE) $cells]
}
