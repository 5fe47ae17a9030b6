foreach name {TOP LIBS NETLISTS SPEF SDC LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
foreach path [concat $::env(LIBS) $::env(NETLISTS) $::env(SPEF) $part_spef $::env(SDC)] {
  if {![file readable $path]} {
    puts "ERROR: missing $path"
    exit 1
  }
}

# the hand-off SDC must stand alone
set stream [open $::env(SDC)]
set text [regsub -all -line {^\s*#.*$} [read $stream] ""]
close $stream
foreach {pattern what} {{(^|\n)\s*source\M} "a source command" {(^|\n)\s*proc\M} "a proc" {\$} "a variable"
                        {-reference_pin} "a reference pin" {at_mean_arrival|mean_clock_arrival} "a sign-off procedure"} {
  if {[regexp $pattern $text]} {
    puts "ERROR: $::env(SDC) holds $what"
    exit 1
  }
}

foreach library $::env(LIBS) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# the top's parasitics, and the partition's once for each instance where the partition is linked flat
read_spef $::env(SPEF)
if {$part_spef ne ""} {
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    if {[llength [get_cells -quiet $part/*]] == 0} {
      puts "ERROR: $part is not linked to the partition's netlist"
      exit 1
    }
    read_spef -path $part $part_spef
  }
}
read_sdc $::env(SDC)


foreach {delay check} {max setup min hold} {
  set wns [sta::worst_slack_cmd $delay]
  if {abs($wns) > 1e10} {
    puts "ERROR: $::env(LABEL) has no constrained $check path"
    exit 1
  }
  puts [format "figure %s %s %.6f" $::env(LABEL) $check [sta::time_sta_ui $wns]]
}

# clock insertion delay from each clock pin to the register and SRAM clock pins, without derates
if {[info exists ::env(INSERTION)] && $::env(INSERTION) ne ""} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      # a pin that case analysis cuts off in shift has no arrival
      if {[string is double -strict $arrival] && abs($arrival) < 1e10} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      puts "ERROR: no register clock pin of $name is timed"
      exit 1
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts [format "insertion %s %s %d %.4f %.4f %.4f" $::env(LABEL) $name [llength $arrivals] \
      [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
  }
}
