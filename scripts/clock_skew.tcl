source [file join [file dirname [info script]] .. flow tcl settings.tcl]

if {$level ne "zs_core"} {
  error "clock_skew measures the top, LEVEL=zs_core"
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : [file join $build cts.odb]}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set mutate [expr {[info exists ::env(MUTATE)] ? $::env(MUTATE) : ""}]

# skew and OCV across the partition boundary, and the flow SDC's derate on each branch
set limit 0.4
set derate 0.05

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# one corner per session
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  error "CORNER must be one of [dict keys $corner_names]"
}
lassign [dict get $corner_names $corner] stdcell suffix
set view [string map [list _slow.lib _$corner.lib] $part_lib]
set sdc [file join $root constraints zs_core_$mode.sdc]
foreach path [list $odb $view $sdc] {
  need_file $path
}
read_db $odb
read_liberty [file join $platform lib $stdcell.lib]
foreach sram $srams {
  read_liberty [file join $sram_dir lib ${sram}_$suffix.lib]
}
read_liberty $view
set block [ord::get_db_block]

# partition latency from the view's clock tree path arcs
set file [open $view]
set text [read $file]
close $file
set part_latency {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $side]
  if {![regexp $pattern $text -> value]} {
    puts "ERROR: $view has no ${side}_clock_tree_path on its clock pin"
    exit 1
  }
  lappend part_latency $value
}
set part_delay [expr {[tcl::mathop::+ {*}$part_latency] / 2.0}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the output pin of a tree cell, buffer or inverter
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  error "[$inst getName] has no output pin"
}

# bad input: one branch made late by four delay cells ahead of its top chain
if {$mutate ne ""} {
  if {$mutate ne "branch"} {
    error "MUTATE must be branch"
  }
  set head [$block findInst clk_top_0_0]
  if {$head eq "NULL"} {
    error "no clk_top_0_0 to mutate"
  }
  set box [$head getBBox]
  for {set index 0} {$index < 4} {incr index} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [sta::find_pin [$head getName]/A] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name mutate_$index -net_name mutate_${index}_out
    set head [[driver_of [[$head findITerm A] getNet]] getInst]
  }
  puts "mutate: four delay cells ahead of clk_top_0_0"
}

# parasitics: extracted where the database is routed, else from placement
set ::clock_tree_built 1
read_sdc $sdc
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction goes through a SPEF, as in sign-off: held in memory it leaves out the coupling
# capacitance, which made the top registers 0.2 ns early. Its capacitance is scaled for the corner
# as in the routing stage.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  need_file $::env(SPEF)
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} elseif {$routed} {
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  if {[dict exists $corner_capacitance $corner]} {
    adjust_rc -cc_factor [dict get $corner_capacitance $corner] -gndc_factor [dict get $corner_capacitance $corner]
  }
  set spef [file join $build reports clock_skew_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  source [file join $platform setRC.tcl]
  estimate_parasitics -placement
  set parasitics placement
}
set_propagated_clock [all_clocks]

# A clock net without parasitics would be timed as an ideal wire, so the measurement fails on one.
# A net that misses only some of its loads is reported.
if {$parasitics ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set section ""
  foreach line $annotation {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial ne "" ? "partial" : "none"}]
    } elseif {[regexp {^ (\S+)$} $line -> pin_name] && [regexp {^p?clk|^clkbuf|^clk_trim} $pin_name]} {
      if {$section eq "none"} {
        fail "clock driver $pin_name has no parasitics"
      } elseif {$section eq "partial"} {
        puts "note: clock driver $pin_name misses parasitics to some of its loads"
      }
    }
  }
}

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# At the output of an inverting tree cell the clock's rising edge arrives as a fall, and the rise there
# comes from the falling edge half a period later, so the earlier of the two edges is taken.
proc tree_arrival {pin} {
  set fall [expr {([get_property $pin arrival_min_fall] + [get_property $pin arrival_max_fall]) / 2.0}]
  return [expr {min([arrival $pin], $fall)}]
}

# the tree's buffers from the port down to a pin
proc ancestors {pin} {
  set path {}
  set iterm [sta::sta_to_db_pin $pin]
  while {[$iterm getNet] ne "NULL"} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set iterm ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set iterm $term
        break
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $path
}

proc common_arrival {first second} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return [arrival [sta::find_pin clk]]
  }
  return [tree_arrival [output_pin $common]]
}

# partition ports and their branches
set ports {}
foreach inst [lsort -command compare_inst_names [macros_of zs_part]] {
  set pin [sta::find_pin [$inst getName]/clk]
  dict set ports [$inst getName] [list $pin [arrival $pin] [ancestors $pin]]
}

# top registers on clk, each with the branch above it
set clock_pins {}
set clock_pin_of {}
set orphans 0
set srams_seen {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    lappend srams_seen [list [get_full_name $pin] [arrival $pin]]
    continue
  }
  set branch ""
  foreach buffer [ancestors $pin] {
    if {[regexp {^clk_(?:top|column|delay|tap)_(\d+)_?} [$buffer getName] -> index]} {
      set branch $index
    }
  }
  if {$branch eq ""} {
    incr orphans
  }
  dict set clock_pins [get_full_name $pin] [list $pin [arrival $pin] $branch]
  dict set clock_pin_of [$inst getName] [get_full_name $pin]
}
if {[dict size $clock_pins] == 0} {
  fail "no top register on clk"
}
if {$orphans > 0} {
  fail "$orphans top registers on clk hang on no partition branch"
}

# registers with a path to or from each partition
# Each search is read before the next one, which frees the paths of the last.
proc boundary_registers {part_name direction} {
  global boundary clock_pin_of
  set part_pins [get_pins -of_objects [get_cells $part_name]]
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $part_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $part_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  }
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin_of [$inst getName]]} {
      dict set boundary [list [dict get $clock_pin_of [$inst getName]] $part_name] 1
    }
  }
}

set boundary {}
dict for {name item} $ports {
  boundary_registers $name from
  boundary_registers $name to
}
if {[dict size $boundary] == 0} {
  fail "no register path crosses a partition boundary, so nothing was measured"
}

# skew and OCV of every boundary pair
# A partition register is taken at the port arrival plus the middle of the view's latency. OCV is the
# derate on both branches below their common buffer.
set report [file join $build reports clock_skew_${corner}_$mode.tsv]
set table [open $report w]
puts $table "register\tpartition\tregister_ns\tpartition_ns\tcommon_ns\tskew_ns\tocv_ns\ttotal_ns"
set worst {0 "" ""}
set common_cache {}
dict for {key dummy} $boundary {
  lassign $key clock_name part_name
  lassign [dict get $clock_pins $clock_name] pin register branch
  lassign [dict get $ports $part_name] port_pin port port_path
  set partition [expr {$port + $part_delay}]
  set cache_key [list $branch $part_name]
  if {![dict exists $common_cache $cache_key]} {
    dict set common_cache $cache_key [common_arrival [ancestors $pin] $port_path]
  }
  set common [dict get $common_cache $cache_key]
  set skew [expr {abs($register - $partition)}]
  set ocv [expr {$derate * (($register - $common) + ($partition - $common))}]
  set total [expr {$skew + $ocv}]
  puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $clock_name $part_name $register $partition $common $skew $ocv $total]
  if {$total > [lindex $worst 0]} {
    set worst [list $total $clock_name $part_name $skew $ocv]
  }
}
close $table

# summary
set label "clock_skew: $corner $mode ($parasitics)"
set arrivals [lsort -real [lmap {name item} $clock_pins {lindex $item 1}]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%s: partition latency from the view %.3f to %.3f ns, middle %.3f ns" $label {*}$part_latency $part_delay]
puts [format "%s: %d top registers on clk, insertion delay min %.3f mean %.3f max %.3f ns, spread %.3f ns" $label \
  [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# The specification aims at a mean under 2.5 ns at the slow corner. A miss is reported, not failed: the
# trunk's record gives the three designs that missed it and what limits them.
if {$corner eq "slow" && $mode eq "func"} {
  puts [format "%s: top registers' mean insertion %.3f ns, %s the 2.5 ns aimed at" $label $mean \
    [expr {$mean < 2.5 ? "under" : "over"}]]
}

# stages from the pin to the first partition's port and to an APB register
proc report_stages {label target} {
  set previous 0.0
  foreach inst [ancestors [sta::find_pin $target]] {
    set pin [output_pin $inst]
    set time [tree_arrival $pin]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    puts [format "%s: stage to %s, %s %s, delay %.3f ns, arrival %.3f ns, slew %.3f ns, fanout %d, span %.0f um%s" \
      $label $target [$inst getName] [[$inst getMaster] getName] [expr {$time - $previous}] $time \
      [get_property $pin slew_max] [expr {[llength [$net getITerms]] - 1}] $length \
      [expr {[$net getNonDefaultRule] ne "NULL" ? ", non-default rule" : ""}]]
    set previous $time
  }
}
report_stages $label [get_full_name [lindex [dict get $ports [lindex [dict keys $ports] 0]] 0]]
set apb_pins [all_registers -clock [get_clocks pclk] -clock_pins]
if {[llength $apb_pins] > 0} {
  report_stages $label [get_full_name [lindex $apb_pins 0]]
}

set flat {}
dict for {name item} $ports {
  lassign $item pin port
  regexp {(\d+)$} $name -> index
  set members {}
  dict for {clock_name entry} $clock_pins {
    if {[lindex $entry 2] eq $index} {
      lappend members [lindex $entry 1]
    }
  }
  set top_mean [expr {[llength $members] ? [tcl::mathop::+ {*}$members] / [llength $members] : 0.0}]
  puts [format "%s: %s port %.3f ns, registers %.3f to %.3f ns, %d top registers on its branch at mean %.3f ns, offset %+.3f ns" \
    $label $name $port [expr {$port + [lindex $part_latency 0]}] [expr {$port + [lindex $part_latency 1]}] \
    [llength $members] $top_mean [expr {$top_mean - $port - $part_delay}]]
  lappend flat [expr {$port + [lindex $part_latency 0]}] [expr {$port + [lindex $part_latency 1]}]
}
set flat [lsort -real [concat $flat $arrivals]]
puts [format "%s: flat insertion delay on clk %.3f to %.3f ns, skew %.3f ns over top and partition registers" $label \
  [lindex $flat 0] [lindex $flat end] [expr {[lindex $flat end] - [lindex $flat 0]}]]
foreach item $srams_seen {
  puts [format "%s: SRAM clock %.3f ns at %s" $label [lindex $item 1] [lindex $item 0]]
}
set apb [lsort -real [lmap pin [all_registers -clock [get_clocks pclk] -clock_pins] {arrival $pin}]]
if {[llength $apb]} {
  puts [format "%s: %d registers on pclk, insertion delay %.3f to %.3f ns, skew %.3f ns" $label [llength $apb] \
    [lindex $apb 0] [lindex $apb end] [expr {[lindex $apb end] - [lindex $apb 0]}]]
}

# clock-path slew
# The mode's SDC is searched for a transition limit. Without one the slew is reported and not judged,
# since Liberty's limits are the electrical check of sign-off.
set worst_slew {0 ""}
foreach pin [concat [all_registers -clock_pins] [lmap {name item} $ports {lindex $item 0}]] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
}
set file [open $sdc]
set sdc_text [read $file]
close $file
if {[regexp {set_max_transition\s+([0-9.]+)} $sdc_text -> slew_limit]} {
  set verdict [expr {[lindex $worst_slew 0] <= $slew_limit ? "within" : "over"}]
  puts [format "%s: worst clock pin slew %.3f ns at %s, %s the SDC's %.3f ns" $label {*}$worst_slew $verdict $slew_limit]
  if {$verdict eq "over"} {
    fail "clock slew [lindex $worst_slew 0] ns at [lindex $worst_slew 1] over $slew_limit ns"
  }
} else {
  puts [format "%s: worst clock pin slew %.3f ns at %s, not judged: the SDC sets no transition limit" $label {*}$worst_slew]
}

puts [format "%s: %d boundary register pairs, worst skew %.3f + OCV %.3f = %.3f ns (limit %.3f) between %s and %s" \
  $label [dict size $boundary] [lindex $worst 3] [lindex $worst 4] [lindex $worst 0] $limit [lindex $worst 1] [lindex $worst 2]]
if {[lindex $worst 0] > $limit} {
  fail [format "boundary skew and OCV %.3f ns over %.3f ns" [lindex $worst 0] $limit]
}
puts "$label: pairs in $report"
if {$failures > 0} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
