# cells on each signal port of a routed database, counted by port direction and cell pins
read_db $::env(DB)
set block [ord::get_db_block]
set counts [dict create]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  if {$pins eq {}} {
    set pins {none}
  }
  dict incr counts "[$bterm getIoType] [join [lsort -unique $pins] { }]"
}

dict for {key count} $counts {
  puts "ports: $count $key"
}
