set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
  return $default
}

set mode [setting MODE]
set corner [setting CORNER]
set inputs [setting INPUTS routed]
set out [file normalize [setting OUT [file join $root build flat_timing $inputs]]]
set mutate [expr {[info exists ::env(MUTATE)] ? $::env(MUTATE) : ""}]
set run "$mode $corner"
file mkdir $out
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS: $text"
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "ERROR: missing $path"
    exit 1
  }
}

switch $inputs {
  routed {
    set label "routed netlists with extracted parasitics, propagated clocks"
  }
  placed {
    set label "placed netlists with placement estimates, ideal clocks (development only, not for sign-off)"
  }
  default {
    puts "ERROR: INPUTS must be routed or placed, not $inputs"
    exit 2
  }
}
puts "flat timing of zs_core, $run corner, $label"

# corner views
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    puts "ERROR: CORNER must be slow or fast, not $corner"
    exit 2
  }
}
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries [list [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_$cell_view.lib]]
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend libraries [file join $sram_dir ${sram}_$sram_view.lib]
}
foreach library $libraries {
  need_file $library
  read_liberty $library
}

# both levels, linked flat
set part_netlist [setting PART_NETLIST]
set core_netlist [setting CORE_NETLIST]
need_file $part_netlist
need_file $core_netlist
if {$mutate ne "unlinked"} {
  read_verilog $part_netlist
}
read_verilog $core_netlist
link_design zs_core

set parts {u_part0 u_part1 u_part2 u_part3}
foreach part $parts {
  set inst [get_cells -quiet $part]
  if {[llength $inst] != 1 || [llength [get_cells -quiet $part/*]] == 0} {
    miss "$part is not linked to the partition's netlist"
  }
}

# parasitics
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
set core_spef [expr {[info exists ::env(CORE_SPEF)] ? $::env(CORE_SPEF) : ""}]
if {($part_spef eq "") != ($core_spef eq "") || ($inputs eq "routed" && $part_spef eq "")} {
  puts "ERROR: give PART_SPEF and CORE_SPEF together, and both for routed inputs"
  exit 2
}

proc read_parasitics {} {
  global part_spef core_spef parts
  if {$core_spef eq ""} {
    return
  }
  need_file $core_spef
  need_file $part_spef
  read_spef $core_spef
  foreach part $parts {
    read_spef -path $part $part_spef
  }
}

# The SPEF is read once, ahead of the SDC. A second read before the next timing update adds the wire
# capacitance to the first.
read_parasitics
if {$part_spef eq ""} {
  puts "parasitics: none, wires are not timed"
} else {
  puts "parasitics: $core_spef, and $part_spef for each of $parts"
}

# constraints
set sdc [file join $root constraints zs_core_$mode.sdc]
need_file $sdc
if {$inputs eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$inputs eq "routed"} {
  set_propagated_clock [all_clocks]
}

set annotation [file join $out annotation_${mode}_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation
# a driver whose net reaches no load, such as an unread input or an unused SRAM output, has no wire to
# extract and is not counted
set unannotated 0
set unloaded 0
set stream [open $annotation]
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  set name [string map {"\\" ""} $name]
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $net] > 0} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $driver] > 0 && $loads == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
close $stream
if {$unloaded > 0} {
  puts "parasitics: $unloaded unannotated drivers reach no load, listed in $annotation"
}
if {$part_spef ne "" && $unannotated > 0} {
  if {$inputs eq "routed"} {
    miss "$unannotated drivers without extracted parasitics, listed in $annotation"
  } else {
    puts "parasitics: $unannotated drivers have no estimate (macro outputs among them), listed in $annotation"
  }
}

set setup_check [file join $out check_setup_${mode}_$corner.rpt]
check_setup -verbose > $setup_check
if {[file size $setup_check] > 0} {
  puts "constraints: check_setup reports problems, listed in $setup_check"
}

# figures of the run
set summary [open [file join $out summary_${mode}_$corner.tsv] w]
puts $summary "# $run, $label"
puts $summary "inputs\t$inputs"

proc figure {name value} {
  global summary
  puts $summary "figure\t$name\t$value"
}

set figures {}
foreach {delay check} {max setup min hold} {
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  if {abs($wns) > 1e10} {
    miss "$check slack of $run: no constrained path"
    figure ${check}_wns none
    figure ${check}_tns none
    lappend figures "$check WNS none"
    continue
  }
  set wns [format %.3f [sta::time_sta_ui $wns]]
  set tns [format %.3f [sta::time_sta_ui $tns]]
  figure ${check}_wns $wns
  figure ${check}_tns $tns
  lappend figures "$check WNS $wns ns TNS $tns ns"
}
puts "flat $run: [join $figures {, }]"

# The share of a boundary path that each level used, counted like the budgets from the mean clock
# arrival at the registers: the top's share ends at the first partition cell pin, the partition's at
# the last partition cell pin.
set mean 0.0
if {$inputs eq "routed"} {
  set mean [mean_clock_arrival clk]
}

proc shares {path_end part direction} {
  global mean
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start $mean
  if {[get_property [get_property $first pin] is_port]} {
    set start [get_property $first arrival]
  }
  set crossing ""
  foreach point $points {
    if {[string match $part/* [get_full_name [get_property $point pin]]]} {
      set crossing [get_property $point arrival]
      if {$direction eq "in"} {
        break
      }
    }
  }
  if {$crossing eq ""} {
    return {- -}
  }
  set used [format %.3f [expr {$crossing - $start}]]
  return [expr {$direction eq "in" ? [list $used -] : [list - $used]}]
}

# Each search frees the path ends of the one before, so the worst path is read out at once.
proc worst {delay part direction args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {[dict size $found] > 0 && $slack >= [dict get $found slack]} {
      continue
    }
    set found [dict create slack $slack \
      from [get_full_name [get_property $path_end startpoint]] \
      to [get_full_name [get_property $path_end endpoint]] \
      shares {- -}]
    if {$part ne "" && $delay eq "max"} {
      dict set found shares [shares $path_end $part $direction]
    }
  }
  return $found
}

foreach {delay check} {max setup min hold} {
  set path [worst $delay "" ""]
  if {[dict size $path] > 0} {
    puts $summary [join [list worst $check [format %.3f [dict get $path slack]] [dict get $path from] [dict get $path to]] "\t"]
    puts [format "flat $run: worst %s path %.3f ns, %s -> %s" $check [dict get $path slack] [dict get $path from] \
      [dict get $path to]]
  }
}

# worst paths across the partition boundary
set boundary_ports {
  in adc_data {adc_data*}
  in strobe {adc_strobe adc_heartbeat}
  in stream_ready {stream_ready}
  in cfg_in {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_apply}
  in rst_n {rst_n}
  in scan_in {scan_in*}
  out stream_out {stream_data* stream_valid}
  out cfg_out {cfg_ack cfg_rdata*}
  out scan_out {scan_out*}
  in scan_en {scan_en}
}

# groups that the SDC of each mode must time
# Shift and capture pulses both come at the shift period, so the functional groups are timed in shift
# as well. scan_en and scan_in are held in func, test_mode in both modes.
set expected [dict create \
  func {adc_data strobe stream_ready cfg_in rst_n stream_out cfg_out scan_out} \
  shift {adc_data strobe stream_ready cfg_in rst_n stream_out cfg_out scan_in scan_out scan_en}]

set boundary_report [file join $out boundary_${mode}_$corner.rpt]
file delete $boundary_report
set rows {}
foreach part $parts {
  foreach {direction group patterns} $boundary_ports {
    set pins {}
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $part/$pattern]]
    }
    if {[llength $pins] == 0} {
      miss "$part has no pins $patterns"
      continue
    }
    foreach {delay check} {max setup min hold} {
      set path [worst $delay $part $direction -through $pins]
      if {[dict size $path] == 0} {
        if {$group in [dict get $expected $mode]} {
          miss "$part $group: no constrained $check path in $mode"
        }
        puts $summary "boundary\t$part\t$group\t$direction\t$check\tnone\t-\t-\t-\t-"
        continue
      }
      set slack [format %.3f [dict get $path slack]]
      lassign [dict get $path shares] top_share part_share
      puts $summary [join [list boundary $part $group $direction $check $slack [dict get $path from] [dict get $path to] \
        $top_share $part_share] "\t"]
      lappend rows [list $slack $part $group $direction $check [dict get $path from] [dict get $path to] $top_share $part_share]
      report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields {capacitance slew fanout net} \
        -digits 3 >> $boundary_report
    }
  }
}

# worst partition of each group on the terminal, every partition in the summary
set worst_rows {}
foreach row [lsort -real -index 0 $rows] {
  set key [lindex $row 2]/[lindex $row 4]
  if {![dict exists $worst_rows $key]} {
    dict set worst_rows $key $row
  }
}
puts "worst paths across the partition boundary, $run (shares in ns from the mean clock arrival or the pin):"
puts [format "  %-8s %-13s %-4s %-6s %8s %7s %7s  %s" partition group dir check slack top part "startpoint -> endpoint"]
foreach row [dict values $worst_rows] {
  lassign $row slack part group direction check from to top_share part_share
  puts [format "  %-8s %-13s %-4s %-6s %8s %7s %7s  %s -> %s" $part $group $direction $check $slack $top_share \
    $part_share $from $to]
}
puts "full paths in $boundary_report"

# top buses between the partitions and the pins
# Register ends are the D pins, so that the scan data inputs of neighbouring flops are left out.
set top_buses {
  calibration {
    {-from port {cal_in_data* cal_in_valid}}
    {-to port {cal_out_data* cal_out_valid}}
    {-to pin u_calpipe.*/D}
  }
  link {
    {-to port {link_data* link_valid}}
    {-from port link_ready}
  }
  station0 {
    {-to pin u_station0.*/D}
    {-from cell u_station0.* -to pin u_outbuf.*/D}
  }
  station3 {
    {-to pin u_station3.*/D}
    {-from cell u_station3.* -to pin u_outbuf.*/D}
  }
  cfg_trunk {
    {-to pin u_cfgbus.*/D}
    {-from cell u_cfgbus.* -to pin u_apb.*/D}
  }
  reset_stations {
    {-to pin {reset_trunk*/D reset_top*/D}}
  }
}

proc objects {kind patterns} {
  switch $kind {
    port {
      return [get_ports -quiet $patterns]
    }
    pin {
      return [get_pins -quiet $patterns]
    }
    default {
      return [get_cells -quiet $patterns]
    }
  }
}

foreach {bus selections} $top_buses {
  foreach {delay check} {max setup min hold} {
    set best {}
    foreach selection $selections {
      set options {}
      foreach {option kind patterns} $selection {
        set found [objects $kind $patterns]
        if {[llength $found] == 0} {
          miss "$bus: nothing matches $patterns"
          set options {}
          break
        }
        lappend options $option $found
      }
      if {[llength $options] == 0} {
        continue
      }
      set path [worst $delay "" "" {*}$options]
      if {[dict size $path] > 0 && ([dict size $best] == 0 || [dict get $path slack] < [dict get $best slack])} {
        set best $path
      }
    }
    if {[dict size $best] == 0} {
      if {$mode eq "func"} {
        miss "$bus: no constrained $check path in $mode"
      }
      puts $summary "bus\t$bus\t$check\tnone\t-\t-"
      continue
    }
    puts $summary [join [list bus $bus $check [format %.3f [dict get $best slack]] [dict get $best from] [dict get $best to]] "\t"]
  }
}

# top part of every partition port
# An input's top part runs from the launching clock edge, taken at the mean register clock arrival, or
# from the top port, to the first partition cell. An output's runs from the last partition cell to the
# capturing register's setup with its clock taken at the mean arrival, or to the top port. The latest of
# the worst paths through the pin is kept.
proc top_part {path_end part direction} {
  global mean
  set points [get_property $path_end points]
  set crossing ""
  foreach point $points {
    if {[string match $part/* [get_full_name [get_property $point pin]]]} {
      set crossing [get_property $point arrival]
      if {$direction eq "input"} {
        break
      }
    }
  }
  if {$crossing eq ""} {
    return ""
  }
  if {$direction eq "input"} {
    set first [lindex $points 0]
    set start $mean
    if {[get_property [get_property $first pin] is_port]} {
      set start [get_property $first arrival]
    }
    return [expr {$crossing - $start}]
  }
  set end [sta::time_sta_ui [$path_end data_arrival_time]]
  if {[get_property [get_property $path_end endpoint] is_port]} {
    return [expr {$end - $crossing}]
  }
  set setup [sta::time_sta_ui [$path_end margin]]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  return [expr {$end - $crossing + $setup - ($capture - $mean)}]
}

proc port_parts {basis pattern} {
  global parts summary
  foreach part $parts {
    foreach pin [get_pins -quiet $part/$pattern] {
      set name [string range [get_full_name $pin] [string length $part/] end]
      if {$name eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      set found {}
      foreach path_end [find_timing_paths -through $pin -path_delay max -group_path_count 8 -endpoint_path_count 1 \
                          -sort_by_slack] {
        set used [top_part $path_end $part $direction]
        if {$used ne "" && ([llength $found] == 0 || $used > [lindex $found 0])} {
          set found [list $used [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        }
      }
      if {[llength $found] == 0} {
        puts $summary [join [list port $basis $part $name $direction none - - -] "\t"]
        continue
      }
      lassign $found used from to slack
      puts $summary [join [list port $basis $part $name $direction [format %.3f $used] $from $to [format %.3f $slack]] "\t"]
    }
  }
}

# Pins held by case analysis in the mode, test_mode always and scan_en and scan_in in func, have no path
# and are written as none.
port_parts $mode *

foreach text $misses {
  puts $summary "miss\t$text"
}
close $summary

if {[llength $misses] > 0} {
  puts "flat $run: [llength $misses] missing or failed figures"
  exit 1
}
puts "flat $run: every figure found"
