set database $::env(IN)
set out $::env(OUT)
set part_dir [expr {[info exists ::env(PART)] ? $::env(PART) : ""}]
set mutations [expr {[info exists ::env(MUTATE)] ? [split $::env(MUTATE) ,] : {}}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : [file join [file dirname $database] reports scan_chains.tsv]}]

if {![file exists $database]} {
  puts "ERROR: missing $database"
  exit 1
}
file mkdir $out
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# escaped Verilog identifier, as write_verilog gives it
proc verilog_name {name} {
  set name [plain $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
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

# clock port and inversion seen from a clock pin
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return -code error "clock of [[$iterm getInst] getName] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [plain [$bterm getName]] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -code error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return -code error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  return -code error "clock of [[$iterm getInst] getName] is over 100 cells deep"
}

# chain loads of a net, through buffers and inverters
proc chain_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [plain [[$iterm getMTerm] getName]]
    if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set loads [concat $loads [chain_loads $next $inverted]]
      }
    } elseif {[regexp {^sg13g2_inv} [$master getName]]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        set loads [concat $loads [chain_loads $next [expr {!$inverted}]]]
      }
    } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend loads [list flop $iterm $inverted]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend loads [list macro $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [plain [$bterm getName]]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  return $loads
}

proc port_index {name} {
  regexp {\[(\d+)\]$} [plain $name] -> index
  return $index
}

# partition chains, as traced at the partition level
set part_chains {}
set part_ends {}
if {$part_dir ne ""} {
  set part_table [file join $part_dir chains.tsv]
  if {![file exists $part_table]} {
    puts "ERROR: missing $part_table"
    exit 1
  }
  set file [open $part_table]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position instance clock edge inverted
    if {[regexp {^scan_out\[(\d+)\]$} $instance -> index]} {
      dict set part_ends $chain [list $index $inverted]
    } else {
      dict lappend part_chains $chain [list $instance $edge $inverted]
    }
  }
  close $file
}

# trace every chain from its scan input
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [plain [$bterm getName]] -> index]} {
    lappend scan_ports [list $index $bterm]
  }
}
set scan_ports [lsort -integer -index 0 $scan_ports]
if {[llength $scan_ports] == 0} {
  puts "ERROR: $level has no scan_in ports"
  exit 1
}

set chains {}
set on_chain {}
foreach entry $scan_ports {
  lassign $entry chain bterm
  set stages {}
  set net [$bterm getNet]
  set inverted 0
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: net [$net getName] reaches [llength $loads] chain loads"
      break
    }
    lassign [lindex $loads 0] kind object step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      set end [list [port_index [$object getName]] $inverted]
      break
    }
    set inst [$object getInst]
    if {$kind eq "flop"} {
      set name [$inst getName]
      if {[dict exists $on_chain $name]} {
        fail "chain $chain: $name is reached twice"
        break
      }
      dict set on_chain $name $chain
      if {[catch {clock_source [$inst findITerm CLK]} source]} {
        fail "chain $chain: $source"
        break
      }
      lassign $source clock clock_inverted
      set edge [expr {$clock_inverted ? "fall" : "rise"}]
      lappend stages [list [verilog_name $name] $clock $edge $inverted $object]
      set net [[$inst findITerm Q] getNet]
      continue
    }

    # through a partition
    set inner [port_index [[$object getMTerm] getName]]
    if {![dict exists $part_ends $inner]} {
      fail "chain $chain: enters [$inst getName] at scan_in\[$inner\], with no partition chain list"
      break
    }
    if {[catch {clock_source [$inst findITerm clk]} source]} {
      fail "chain $chain: $source"
      break
    }
    lassign $source clock clock_inverted
    foreach stage [dict get $part_chains $inner] {
      lassign $stage name edge stage_inverted
      if {$clock_inverted} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set path "[verilog_name [$inst getName]].[verilog_name $name]"
      lappend stages [list $path $clock $edge [expr {$inverted ^ $stage_inverted}] ""]
    }
    lassign [dict get $part_ends $inner] inner_out inner_inverted
    set inverted [expr {$inverted ^ $inner_inverted}]
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[plain [[$iterm getMTerm] getName]] eq "scan_out\[$inner_out\]"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $chain: [$inst getName] scan_out\[$inner_out\] is unconnected"
    }
  }
  if {$end eq ""} {
    fail "chain $chain: reaches no scan_out port"
    set end [list -1 $inverted]
  }
  dict set chains $chain [list $stages $end]
}

# a spare flip-flop stays off the chains only while its clock is still tied, so that one taken by an ECO
# must be stitched
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 1
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# every flop on a chain, unused spares aside
set flops 0
set latches 0
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[unused_spare $inst]} {
    continue
  }
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missed [$inst getName]
    }
  } elseif {[regexp {^sg13g2_dl[lh]} $master]} {
    incr latches
  }
}
puts "scan: $level has $flops flops at this level, [dict size $on_chain] on chains, $latches latches"
if {[llength $missed] > 0} {
  fail "[llength $missed] flops on no chain, for example [lrange $missed 0 4]"
}

# order against the stitching report
if {[file exists $report]} {
  set file [open $report]
  gets $file
  set stitched {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] chain clock position instance
    dict lappend stitched $chain [verilog_name $instance]
  }
  close $file
  dict for {chain order} $stitched {
    if {![dict exists $chains $chain]} {
      fail "chain $chain of $report is not in the database"
      continue
    }
    set traced {}
    foreach stage [lindex [dict get $chains $chain] 0] {
      lappend traced [lindex $stage 0]
    }
    if {$traced ne $order} {
      fail "chain $chain differs from $report"
    }
  }
  puts "scan: order compared with $report"
} else {
  puts "scan: no stitching report at $report, so the order is not compared"
}

# deliberate damage after tracing, so that the expected chains stay those of the database
set damaged {}
foreach chain [lsort -integer [dict keys $chains]] {
  set local 1
  foreach stage [lindex [dict get $chains $chain] 0] {
    if {[lindex $stage 4] eq ""} {
      set local 0
    }
  }
  if {$local} {
    lappend damaged $chain
  }
}
foreach change $mutations {
  set chain [lindex $damaged 0]
  set stages [lindex [dict get $chains $chain] 0]
  set middle [expr {[llength $stages] / 2}]
  if {$change eq "si"} {
    set iterm [lindex $stages $middle 4]
    $iterm disconnect
    puts "mutate: chain $chain position $middle ([string trim [plain [lindex $stages $middle 0]]]) has its SCD unconnected"
  } elseif {$change eq "swap"} {
    set chain [lindex $damaged 1]
    set stages [lindex [dict get $chains $chain] 0]
    lassign [lrange $stages $middle [expr {$middle + 2}]] first second third
    set pins [list [lindex $first 4] [lindex $second 4] [lindex $third 4]]
    lassign $pins first_pin second_pin third_pin
    set nets [list [$first_pin getNet] [$second_pin getNet] [$third_pin getNet]]
    foreach iterm $pins {
      $iterm disconnect
    }
    $second_pin connect [lindex $nets 0]
    $first_pin connect [lindex $nets 2]
    $third_pin connect [lindex $nets 1]
    puts "mutate: chain $chain positions $middle and [expr {$middle + 1}] swapped"
  } else {
    puts "ERROR: unknown mutation $change"
    exit 1
  }
}

write_verilog [file join $out netlist.v]

# inert macro stubs, outputs low
set known {}
if {$part_dir ne ""} {
  set file [open [file join $part_dir macros.v]]
  set known [regexp -all -inline -line {^module (\S+)} [read $file]]
  close $file
}
set stubs [open [file join $out macros.v] w]
set done {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] || $name eq "zs_part" || [dict exists $done $name] || "module $name" in $known} {
    continue
  }
  dict set done $name 1
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [plain [$mterm getName]]
    set index ""
    regexp {^(.*)\[(\d+)\]$} $pin -> pin index
    if {![dict exists $ports $pin]} {
      dict set ports $pin [list [$mterm getIoType] {}]
    }
    if {$index ne ""} {
      dict set ports $pin [list [$mterm getIoType] [concat [lindex [dict get $ports $pin] 1] $index]]
    }
  }
  puts $stubs "module $name ([join [dict keys $ports] {, }]);"
  dict for {pin entry} $ports {
    lassign $entry direction indices
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    set keyword [expr {$direction eq "OUTPUT" ? "output" : $direction eq "INOUT" ? "inout" : "input"}]
    puts $stubs "  $keyword $range$pin;"
    if {$keyword eq "output"} {
      puts $stubs "  assign $pin = '0;"
    }
  }
  puts $stubs "endmodule"
}
close $stubs

# chain table and per-flop depth in shift cycles
# A cycle starts at a rising edge. Times are kept in half cycles, and a flop takes its data at the
# first edge of its own kind after its predecessor's.
set table [open [file join $out chains.tsv] w]
puts $table "chain\tposition\tinstance\tclock\tedge\tinverted\tdepth"
set flop_rows {}
set chain_rows {}
set max_depth 0
dict for {chain entry} $chains {
  lassign $entry stages end
  set time 0
  set position 0
  set clocks {}
  foreach stage $stages {
    lassign $stage name clock edge inverted
    if {$edge eq "rise"} {
      set time [expr {2 * ($time / 2) + 2}]
    } else {
      set time [expr {$time % 2 ? $time + 2 : $time + 1}]
    }
    set depth [expr {$time / 2}]
    dict set clocks $clock 1
    puts $table "$chain\t$position\t[plain [string trim $name]]\t$clock\t$edge\t$inverted\t$depth"
    lappend flop_rows [list $name $chain $position $depth $inverted]
    incr position
  }
  lassign $end out_index out_inverted
  set latency [expr {$time / 2}]
  set max_depth [expr {max($max_depth, $latency)}]
  puts $table "$chain\t$position\tscan_out\[$out_index\]\t-\t-\t$out_inverted\t$latency"
  if {[dict size $clocks] > 1} {
    fail "chain $chain mixes clocks [dict keys $clocks]"
  }
  lappend chain_rows [list $chain $out_index [llength $stages] $latency $out_inverted [join [dict keys $clocks] ,]]
  puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$out_index\] on [join [dict keys $clocks] ,], [llength $stages] flops, latency $latency"
}
close $table

# testbench facts of this level
proc int_list {rows column} {
  set values {}
  foreach row $rows {
    lappend values [lindex $row $column]
  }
  set lines {}
  for {set start 0} {$start < [llength $values]} {incr start 32} {
    lappend lines [join [lrange $values $start [expr {$start + 31}]] {, }]
  }
  return "'{\n  [join $lines ",\n  "]\n}"
}

set width [expr {[lindex $scan_ports end 0] + 1}]
set svh [open [file join $out flush.svh] w]
puts $svh "localparam int SCAN_WIDTH = $width;"
puts $svh "localparam int CHAINS = [llength $chain_rows];"
puts $svh "localparam int MAX_LATENCY = $max_depth;"
puts $svh "localparam int CHAIN_IN \[CHAINS\] = [int_list $chain_rows 0];"
puts $svh "localparam int CHAIN_OUT \[CHAINS\] = [int_list $chain_rows 1];"
puts $svh "localparam int CHAIN_FLOPS \[CHAINS\] = [int_list $chain_rows 2];"
puts $svh "localparam int CHAIN_LATENCY \[CHAINS\] = [int_list $chain_rows 3];"
puts $svh "localparam bit CHAIN_INVERTED \[CHAINS\] = [int_list $chain_rows 4];"
set clock_names {}
foreach row $chain_rows {
  lappend clock_names "\"[lindex $row 5]\""
}
puts $svh "localparam string CHAIN_CLOCK \[CHAINS\] = '{[join $clock_names {, }]};"
puts $svh ""

# flops are indexed by the chain's position in CHAIN_IN, not by its port
set chain_slot {}
set slot 0
foreach row $chain_rows {
  dict set chain_slot [lindex $row 0] $slot
  incr slot
}
set slot_rows {}
foreach row $flop_rows {
  lset row 1 [dict get $chain_slot [lindex $row 1]]
  lappend slot_rows $row
}
puts $svh "localparam int FLOPS = [llength $slot_rows];"
puts $svh "localparam int FLOP_CHAIN \[FLOPS\] = [int_list $slot_rows 1];"
puts $svh "localparam int FLOP_POSITION \[FLOPS\] = [int_list $slot_rows 2];"
puts $svh "localparam int FLOP_DEPTH \[FLOPS\] = [int_list $slot_rows 3];"
puts $svh "localparam bit FLOP_INVERTED \[FLOPS\] = [int_list $slot_rows 4];"
puts $svh ""
puts $svh "logic \[SCAN_WIDTH-1:0\] scan_in;"
puts $svh "wire \[SCAN_WIDTH-1:0\] scan_out;"
puts $svh "wire \[FLOPS-1:0\] flop_q;"
set index 0
foreach row $slot_rows {
  puts $svh "assign flop_q\[$index\] = dut.[lindex $row 0].Q;"
  incr index
}
puts $svh ""

# device under test
# Test and clock inputs go to the bench's own signals, every other input is held low.
set bench_signals {clk pclk rst_n preset_n scan_en test_mode scan_in scan_out}
set connections {}
set seen {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  regexp {^([^\[]+)} $name -> base
  if {[dict exists $seen $base] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set seen $base 1
  if {$base in $bench_signals} {
    lappend connections ".$base\($base\)"
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend connections ".$base\('0\)"
  } else {
    lappend connections ".$base\(\)"
  }
}
puts $svh "$level dut ("
puts $svh "  [join $connections ",\n  "]"
puts $svh ");"
close $svh

if {$failures > 0} {
  puts "scan: $failures failures in tracing $level"
  exit 1
}
puts "scan: $level traced, [llength $chain_rows] chains, longest latency $max_depth"
