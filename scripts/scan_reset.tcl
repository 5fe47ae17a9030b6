set database $::env(IN)
set out $::env(OUT)
set mutations [expr {[info exists ::env(MUTATE)] ? [split $::env(MUTATE) ,] : {}}]

if {![file exists $database]} {
  puts "ERROR: missing $database"
  exit 1
}
file mkdir $out
read_db $database
set block [ord::get_db_block]
set level [$block getName]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc verilog_name {name} {
  set name [plain $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [regexp {^sg13g2_dl[lh]} [$master getName]]}]
}

# flops of a register, indexed by bit
proc register_bits {pattern} {
  global block
  set bits {}
  foreach inst [$block getInsts] {
    if {[regexp "^$pattern\\\[(\\d+)\\\]\\\$_" [plain [$inst getName]] -> bit]} {
      dict set bits $bit $inst
    }
  }
  return $bits
}

proc single_flop {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp "^$pattern\\\$_" [plain [$inst getName]]]} {
      return $inst
    }
  }
  return "NULL"
}

# enable pins of every macro except a partition
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "zs_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [plain [[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [regexp {^[AB]_(BIST_)?[MWR]?EN$} $pin]} {
      lappend pins [list [$inst getName] $pin $iterm]
    }
  }
}
set pins [lsort -index 0 [lsort -index 1 $pins]]
if {[llength $pins] == 0} {
  puts "ERROR: $level has no macro enable pins"
  exit 1
}

proc tie_cell {kind pin} {
  global block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $kind] "damage_$kind"]
  set net [odb::dbNet_create $block "damage_${kind}_net"]
  [$cell findITerm $pin] connect $net
  return $net
}

# damage for the bad-input runs
# request: the core side of the bridge never sees a request, so every access to the core waits for pready
foreach change $mutations {
  if {$change eq "request"} {
    set flop [single_flop {u_apb\.u_req_sync\.meta_q}]
    if {$flop eq "NULL"} {
      puts "ERROR: $level has no u_apb.u_req_sync.meta_q flop"
      exit 1
    }
    set input [$flop findITerm D]
    $input disconnect
    $input connect [tie_cell sg13g2_tielo L_LO]
    puts "mutate: [plain [$flop getName]]/D tied low in place of the request flag"
    continue
  }
  if {$change ne "sram"} {
    puts "ERROR: unknown mutation $change"
    exit 1
  }

  # sram: the first pedestal macro's enables no longer see test_mode. test_mode nets are followed
  # through buffers and inverters, and every other gate input on them inside the enables' cone is tied
  # to the value that test_mode low gives it.
  set port [$block findBTerm test_mode]
  if {$port eq "NULL"} {
    puts "ERROR: $level has no test_mode port"
    exit 1
  }
  set tree [dict create [[$port getNet] getName] 0]
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]} {
        continue
      }
      set next_inverted -1
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set next_inverted $inverted
      } elseif {[regexp {^sg13g2_inv} [$master getName]]} {
        set next_inverted [expr {!$inverted}]
      }
      set next [output_net [$iterm getInst]]
      if {$next_inverted >= 0 && $next ne "NULL" && ![dict exists $tree [$next getName]]} {
        dict set tree [$next getName] $next_inverted
        lappend queue [list $next $next_inverted]
      }
    }
  }

  set macro ""
  foreach entry $pins {
    if {$macro eq "" && [regexp {^u_pedestal\.} [plain [lindex $entry 0]]]} {
      set macro [lindex $entry 0]
    }
  }
  if {$macro eq ""} {
    puts "ERROR: $level has no pedestal macro"
    exit 1
  }
  set cuts {}
  set stack {}
  foreach entry $pins {
    if {[lindex $entry 0] eq $macro && [lindex $entry 1] in {A_MEN A_WEN}} {
      lappend stack [list [[lindex $entry 2] getNet] 0]
    }
  }
  set visited {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack entry]
    lassign $entry net depth
    set driver [driver_of $net]
    if {$driver eq "NULL" || $depth > 8} {
      continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst] || [dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    set through [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [[$iterm getNet] getName]
      if {[dict exists $tree $name] && !$through} {
        dict set cuts "[$inst getName]/[[$iterm getMTerm] getName]" [list $iterm [dict get $tree $name]]
      } elseif {![dict exists $tree $name]} {
        lappend stack [list [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  if {[dict size $cuts] == 0} {
    puts "ERROR: no gate joins test_mode to the enables of $macro"
    exit 1
  }
  set ties [list [tie_cell sg13g2_tielo L_LO] [tie_cell sg13g2_tiehi L_HI]]
  dict for {name entry} $cuts {
    lassign $entry iterm value
    $iterm disconnect
    $iterm connect [lindex $ties $value]
    puts "mutate: [plain $name] tied [expr {$value ? "high" : "low"}] in place of test_mode, in the enables of [plain $macro]"
  }
}
if {[llength $mutations] > 0} {
  write_verilog [file join $out netlist.v]
}

# probes
set svh [open [file join $out ${level}_probes.svh] w]
if {$level eq "zs_part"} {
  set prefix "part"
  set instances {u_part0 u_part1 u_part2 u_part3}
} else {
  set prefix "core"
  set instances {""}
}
set count [llength $pins]
set names {}
foreach entry $pins {
  lappend names "\"[plain [lindex $entry 0]] [lindex $entry 1]\""
}
puts $svh "localparam int [string toupper $prefix]_PINS = $count;"
puts $svh "localparam string [string toupper $prefix]_PIN_NAME \[$count\] = '{\n  [join $names ",\n  "]\n};"
puts $svh "wire \[$count-1:0\] ${prefix}_pin \[[llength $instances]\];"

# write ports, each a pair of enables in the list above
set places {}
set index 0
foreach entry $pins {
  dict set places "[lindex $entry 0] [lindex $entry 1]" $index
  incr index
}
set ports {}
foreach entry $pins {
  lassign $entry macro pin
  if {[regexp {^([AB])_MEN$} $pin -> side] && [dict exists $places "$macro ${side}_WEN"]} {
    lappend ports [list "[plain $macro] $side" [dict get $places "$macro $pin"] [dict get $places "$macro ${side}_WEN"]]
  }
}
if {[llength $ports] == 0} {
  puts "ERROR: $level has no macro write port"
  exit 1
}
set names {}
set mens {}
set wens {}
foreach port $ports {
  lappend names "\"[lindex $port 0]\""
  lappend mens [lindex $port 1]
  lappend wens [lindex $port 2]
}
set upper [string toupper $prefix]
puts $svh "localparam int ${upper}_PORTS = [llength $ports];"
puts $svh "localparam string ${upper}_PORT_NAME \[[llength $ports]\] = '{[join $names {, }]};"
puts $svh "localparam int ${upper}_PORT_MEN \[[llength $ports]\] = '{[join $mens {, }]};"
puts $svh "localparam int ${upper}_PORT_WEN \[[llength $ports]\] = '{[join $wens {, }]};"
set slot 0
foreach instance $instances {
  set path [expr {$instance eq "" ? "dut" : "dut.$instance"}]
  set index 0
  foreach entry $pins {
    puts $svh "assign ${prefix}_pin\[$slot\]\[$index\] = $path.[verilog_name [lindex $entry 0]].[lindex $entry 1];"
    incr index
  }
  incr slot
}

if {$level eq "zs_part"} {
  set station [single_flop rst_station_q]
  if {$station eq "NULL"} {
    puts "ERROR: zs_part has no rst_station_q flop"
    exit 1
  }
  puts $svh "wire part_station \[4\];"
  foreach {signal pattern} {part_next_index u_capture.next_index_q part_index u_capture.out_index part_frame u_capture.out_frame} {
    set bits [register_bits [string map {. \\.} $pattern]]
    set width [dict size $bits]
    if {$width == 0 || [lindex [lsort -integer [dict keys $bits]] end] != $width - 1} {
      puts "ERROR: zs_part has no whole register $pattern"
      exit 1
    }
    puts $svh "wire \[[expr {$width - 1}]:0\] $signal \[4\];"
    set slot 0
    foreach instance $instances {
      dict for {bit inst} $bits {
        puts $svh "assign $signal\[$slot\]\[$bit\] = dut.$instance.[verilog_name [$inst getName]].Q;"
      }
      incr slot
    }
  }
  set slot 0
  foreach instance $instances {
    puts $svh "assign part_station\[$slot\] = dut.$instance.[verilog_name [$station getName]].Q;"
    incr slot
  }
} else {
  # reset stations of the top, and the chain depth from the scan flush writer's table
  set stations {}
  foreach inst [$block getInsts] {
    if {[regexp {^reset_(trunk\d|part|top|top_local)_n(\[\d\])?\$_DFF_P_$} [plain [$inst getName]]]} {
      lappend stations $inst
    }
  }
  set stations [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stations]
  set top_station [single_flop reset_top_local_n]
  if {[llength $stations] != 9 || $top_station eq "NULL"} {
    puts "ERROR: zs_core has [llength $stations] reset stations, expected 9 with reset_top_local_n"
    exit 1
  }
  set names {}
  foreach inst $stations {
    lappend names "\"[regsub {\$_.*$} [plain [$inst getName]] {}]\""
  }
  puts $svh "localparam int STATIONS = [llength $stations];"
  puts $svh "localparam string STATION_NAME \[STATIONS\] = '{[join $names {, }]};"
  puts $svh "wire \[STATIONS-1:0\] station;"
  set index 0
  foreach inst $stations {
    puts $svh "assign station\[$index\] = dut.[verilog_name [$inst getName]].Q;"
    incr index
  }
  puts $svh "wire top_station = dut.[verilog_name [$top_station getName]].Q;"

  set table [file join $out chains.tsv]
  if {![file exists $table]} {
    puts "ERROR: missing $table"
    exit 1
  }
  set file [open $table]
  gets $file
  set latency 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[regexp {^scan_out} [lindex $fields 2]]} {
      set latency [expr {max($latency, [lindex $fields 6])}]
    }
  }
  close $file
  if {$latency == 0} {
    puts "ERROR: no chain in $table"
    exit 1
  }
  puts $svh "localparam int MAX_LATENCY = $latency;"

  # APB side flops that the stale runs load through the chains: the state register, which synthesis
  # recodes one-hot, the request flag, pready and the acknowledge synchronizer. A bit that resets to 1
  # is stored inverted.
  set state_bits [register_bits {u_apb\.apb_state}]
  set singles {}
  foreach pattern {u_apb\.req_flag_q u_apb\.pready u_apb\.u_ack_sync\.meta_q u_apb\.u_ack_sync\.q} {
    set flop [single_flop $pattern]
    if {$flop eq "NULL"} {
      puts "ERROR: zs_core has no [string map {\\ {}} $pattern] flop"
      exit 1
    }
    lappend singles $flop
  }
  if {[dict size $state_bits] == 0} {
    puts "ERROR: zs_core has no u_apb.apb_state flops"
    exit 1
  }
  set chain_places {}
  set file [open $table]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance clock edge inverted depth
    dict set chain_places $instance [list $chain $depth $inverted]
  }
  close $file
  set flops {}
  foreach bit [lsort -integer [dict keys $state_bits]] {
    lappend flops [dict get $state_bits $bit]
  }
  lappend flops {*}$singles
  set names {}
  set chains {}
  set depths {}
  set chain_inverted {}
  set stored_inverted {}
  set probes {}
  foreach inst $flops {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[$master findMTerm RESET_B] eq "NULL" || [$master findMTerm SET_B] ne "NULL"} {
      puts "ERROR: $name is a [$master getName], not a flop that resets to 0"
      exit 1
    }
    if {![dict exists $chain_places $name]} {
      puts "ERROR: $name is on no chain of $table"
      exit 1
    }
    lassign [dict get $chain_places $name] chain depth inverted
    lappend names "\"[regsub {\$_.*$} $name {}]\""
    lappend chains $chain
    lappend depths $depth
    lappend chain_inverted $inverted
    lappend stored_inverted [regexp {\$_DFFE?_PN1} $name]
    lappend probes "dut.[verilog_name [$inst getName]].Q"
  }
  set stale_count [llength $flops]
  puts $svh "localparam int STATE_BITS = [dict size $state_bits];"
  puts $svh "localparam int STALE_FLOPS = $stale_count;"
  puts $svh "localparam string STALE_NAME \[$stale_count\] = '{[join $names {, }]};"
  puts $svh "localparam int STALE_CHAIN \[$stale_count\] = '{[join $chains {, }]};"
  puts $svh "localparam int STALE_DEPTH \[$stale_count\] = '{[join $depths {, }]};"
  puts $svh "localparam bit STALE_CHAIN_INVERTED \[$stale_count\] = '{[join $chain_inverted {, }]};"
  puts $svh "localparam bit STALE_STORED_INVERTED \[$stale_count\] = '{[join $stored_inverted {, }]};"
  puts $svh "wire \[$stale_count-1:0\] stale_q;"
  set index 0
  foreach probe $probes {
    puts $svh "assign stale_q\[$index\] = $probe;"
    incr index
  }
}
close $svh
puts "scan reset: $level probes written, $count macro enable pins[expr {[llength $mutations] ? ", damaged" : ""}]"
