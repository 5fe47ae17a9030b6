# Runs a routing or finish stage with its repair damaged, so that the stage's refusals are seen to fail.
# The stage script ($STAGE) is run unchanged; once it has sourced its settings, some of its commands
# are replaced:
#   MUTATE=one_iteration  detailed routing stops after its first iteration and leaves DRC markers
#   MUTATE=no_detail      detailed routing is skipped, and the nets that it would route keep no wires
#   MUTATE=no_repair      the finish stage's rounds repair, buffer and route nothing, and the slew limit
#                         is 0.2 ns, so misses that no round mends reach its final check. The routed
#                         database alone no longer has any (route_3 had six pedestal SRAM pins over
#                         their limit, release 2.1 none).
#   MUTATE=no_antennas    repair_antennas does nothing, so the routing stage's antenna count alone must
#                         refuse the routed database
# The stage then writes its reports under reports/mutated of its build folder, so the caller runs it
# in a scratch copy of the project.

set damage $::env(MUTATE)
if {$damage ni {one_iteration no_detail no_repair no_antennas}} {
  puts "ERROR: MUTATE must be one_iteration, no_detail, no_repair or no_antennas, not $damage"
  exit 1
}

proc damage_routing {damage command code result op} {
  if {![string match *settings.tcl* $command] || [llength [info procs ::route_detailed]] == 0} {
    return
  }
  if {$damage eq "no_antennas"} {
    rename ::repair_antennas {}
    proc ::repair_antennas {args} {
      puts "mutate: repair_antennas skipped"
    }
    return
  }
  if {$damage eq "one_iteration"} {
    proc ::route_detailed {drc_report} {
      puts "mutate: detailed routing stops after one iteration"
      file delete $drc_report
      detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1
    }
  } else {
    proc ::route_detailed {drc_report} {
      puts "mutate: detailed routing skipped"
      close [open $drc_report w]
    }
  }
  if {$damage eq "no_repair"} {
    foreach command {repair_design repair_timing insert_buffer repair_antennas} {
      rename ::$command {}
      proc ::$command {args} "puts {mutate: $command skipped}"
    }
    rename ::read_sdc ::read_sdc_unchanged
    proc ::read_sdc {args} {
      ::read_sdc_unchanged {*}$args
      set_max_transition 0.2 [current_design]
      puts "mutate: slew limit 0.2 ns on the design"
    }
  }
}

trace add execution source leave [list damage_routing $damage]
source $::env(STAGE)
