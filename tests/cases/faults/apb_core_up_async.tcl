# deliberate test bug: the bridge's view of the core reset is cleared by rst_n itself, as in release 2.0,
# so rst_n falls at the APB state flops at any moment against pclk (the split of a core access)
read_db build/zs_core/final.odb
set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "u_apb.u_core_up_sync.*" [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    continue
  }
  $pin disconnect
  $pin connect $reset_net
  incr moved
}
if {$moved != 2} {
  puts "ERROR: $moved flops of u_apb.u_core_up_sync found, 2 expected"
  exit 1
}
write_db build/zs_core/final.odb
