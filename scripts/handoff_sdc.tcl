foreach name {LEVEL CORNER SDC NETLIST SPEF LIBS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set source_sdc $::env(SDC)

foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $source_sdc] {
  if {![file readable $path]} {
    puts "ERROR: missing $path"
    exit 1
  }
}

# the routed level with its parasitics and the mode's own constraints
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# clock arrival at each clock's reference register, the register nearest the mean arrival that the
# constraints count port delays from. A -max delay counts from its late arrival and a -min delay from
# its early one, with the constraints' own derates. At an output the arrival moves the capture edge
# later, so it is taken off the budget there.
set late {}
set early {}
set references {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    puts "ERROR: no reference register for $clock, so the clock tree is not timed"
    exit 1
  }
  set pin [lindex $reference [expr {$at + 1}]]
  dict set late $clock [get_property $pin arrival_max_rise]
  dict set early $clock [get_property $pin arrival_min_rise]
  dict set references $clock [get_full_name $pin]
  puts [format "%s: reference %s, late %.4f ns, early %.4f ns" $clock [get_full_name $pin] \
    [dict get $late $clock] [dict get $early $clock]]
}

# the constraints are run again in an interpreter of their own, in which every constraint command
# writes itself out with its objects and delays resolved
set recorder [interp create]
set objects {}
set written {}

# an object query returns a token, which the writer turns back into the query with its patterns, and
# lists of tokens of one kind into one query
proc object_token {kind args} {
  global objects
  if {[llength $args] > 1 || ([llength $args] == 1 && [string match -* [lindex $args 0]])} {
    error "$kind [join $args]: only a single pattern list is resolved"
  }
  lappend objects [list $kind [lindex $args 0]]
  return "\x01[expr {[llength $objects] - 1}]"
}

proc word {text} {
  global objects
  if {$text ne "" && [llength $text] >= 1 && [lsearch -not -regexp $text {^\x01[0-9]+$}] < 0} {
    set kinds {}
    set patterns {}
    foreach token $text {
      lassign [lindex $objects [string range $token 1 end]] kind pattern
      dict set kinds $kind 1
      lappend patterns {*}$pattern
    }
    if {[dict size $kinds] != 1} {
      error "a list of objects of several kinds: [dict keys $kinds]"
    }
    set kind [lindex [dict keys $kinds] 0]
    return [expr {[llength $patterns] ? "\[$kind {[join $patterns " "]}\]" : "\[$kind\]"}]
  }
  if {[regexp {^[-A-Za-z0-9_.]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc write_command {name args} {
  global written
  set line $name
  foreach arg $args {
    append line " [word $arg]"
  }
  lappend written $line
}

proc port_delay {name args} {
  global late early
  set clock ""
  set bound ""
  set value ""
  set resolved {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -- $arg {
      -clock {
        set clock [lindex $args [incr i]]
        lappend resolved -clock $clock
      }
      -reference_pin {
        set pin [lindex $args [incr i]]
        if {$pin ne "@mean"} {
          error "$name: a reference pin other than the mean arrival"
        }
        set at_mean 1
      }
      -max - -min {
        set bound $arg
        lappend resolved $arg
      }
      -add_delay - -rise - -fall - -clock_fall {
        lappend resolved $arg
      }
      default {
        if {$value eq "" && [string is double -strict $arg]} {
          set value $arg
          lappend resolved @value
        } else {
          lappend resolved $arg
        }
      }
    }
  }
  if {$value eq ""} {
    error "$name [join $args]: no delay value"
  }
  if {[info exists at_mean]} {
    if {$bound eq ""} {
      error "$name [join $args]: a delay from the mean arrival needs -max or -min"
    }
    set arrival [dict get [expr {$bound eq "-max" ? $late : $early}] $clock]
    if {$name eq "set_output_delay"} {
      set arrival [expr {-$arrival}]
    }
    set value [format %.4f [expr {$value + $arrival}]]
  }
  write_command $name {*}[lreplace $resolved [lsearch -exact $resolved @value] [lsearch -exact $resolved @value] $value]
}

proc at_mean_arrival {clock} {
  return [list -clock $clock -reference_pin @mean]
}

proc only_signoff_procedures {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "source $file: only the sign-off installation's SDC procedures are expected"
  }
}

foreach command {get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_clocks all_registers} {
  interp alias $recorder $command {} object_token $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
                 set_driving_cell set_load set_max_delay set_min_delay set_false_path set_multicycle_path
                 set_disable_timing set_clock_groups set_max_transition set_max_fanout set_max_capacitance
                 set_clock_latency set_input_transition} {
  interp alias $recorder $command {} write_command $command
}
foreach command {set_input_delay set_output_delay} {
  interp alias $recorder $command {} port_delay $command
}
interp alias $recorder at_mean_arrival {} at_mean_arrival
interp hide $recorder source
interp alias $recorder source {} only_signoff_procedures

# comments go out with the command that follows them, and are dropped where it writes nothing
set stream [open $source_sdc]
set text [read $stream]
close $stream
set output {}
set comments {}
set chunk ""
set number 0
foreach line [split $text "\n"] {
  incr number
  if {$chunk eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq ""} {
      set comments {}
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend comments $line
      continue
    }
  }
  append chunk $line "\n"
  if {![info complete $chunk]} {
    continue
  }
  set written {}
  if {[catch {interp eval $recorder $chunk} message]} {
    puts "ERROR: $source_sdc line $number: $message"
    exit 1
  }
  if {[llength $written]} {
    if {[llength $comments] && [llength $output]} {
      lappend output ""
    }
    lappend output {*}$comments {*}$written
  }
  set comments {}
  set chunk ""
}
if {$chunk ne ""} {
  puts "ERROR: $source_sdc ends inside a command"
  exit 1
}

set result [open $::env(OUT) w]
puts $result "# generated by make handoff (scripts/handoff_sdc.tcl) from $source_sdc, $corner corner; do not edit"
puts $result "# Port delays count from the clock pins. An input delay is the budget of the mode plus the clock"
puts $result "# arrival at the reference register at this corner, and an output delay is the budget less it,"
puts $result "# with the late arrival for -max and the early one for -min."
foreach clock [dict keys $references] {
  puts $result [format "# %s: %s, late %.4f ns, early %.4f ns" $clock [dict get $references $clock] \
    [dict get $late $clock] [dict get $early $clock]]
}
puts $result ""
puts $result [join $output "\n"]
puts $result ""
puts $result "# the block's clock trees are built"
puts $result "set_propagated_clock \[all_clocks\]"
close $result
puts "wrote $::env(OUT): [llength [lsearch -all -regexp $output {^set_(in|out)put_delay}]] port delays"
