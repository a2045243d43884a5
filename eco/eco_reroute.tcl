source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_eco_route.odb
set block [ord::get_db_block]

# nets that eco/eco_finish.tcl found open are routed again from scratch
set channel [open $::env(RESULTS_DIR)/eco_open_nets.txt]
set names [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 906 "no net $name"
  }
  puts "eco reroute: $name"
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_reroute_antennas.log
write_db $::env(RESULTS_DIR)/5_eco_route.odb
