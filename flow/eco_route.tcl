source $::env(FLOW_DIR)/platform.tcl

set round $::env(ECO_ROUND)
read_db $out/5_3_eco_round$round.odb
if {![grt::have_routes]} {
  error "eco_route: 5_3_eco_round$round.odb holds no global routes"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set log [open $reports/eco.txt a]
fconfigure $log -buffering line

# the keep-outs of the detailed-route stage hold for this route too (flow/v1_keepouts.tcl)
source $::env(FLOW_DIR)/v1_keepouts.tcl
set keepouts [v1_keepouts_add ICGx8DC* 5]
lappend keepouts {*}[macro_keepouts_add 45]

set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
if {$::env(DRT_END_ITER) > 0} {
  lappend route_args -droute_end_iter $::env(DRT_END_ITER)
}

# detailed route
# The router can stop with DRT-1231 on a pin without an access point on a net that the round did
# not touch (run r31: the SE pin of a top-count flop, 5 minutes into the first pass). That net's
# wire is then taken off too and the route run again, up to five times. The pin is read from the
# router's output, since the error's message holds only its number, and that output is caught in
# a string because the log file is not yet written out when the error returns.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$attempt > 5 || [llength $pins] == 0} {
    error "eco_route: round $round detailed route, attempt $attempt: $message"
  }
  set pin_name [lindex $pins end]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_route: DRT-1231 names $pin_name, whose instance the database does not hold"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  # timing data, for the global router's resistance-aware layer choice, is read only for a repeated
  # route: beside the router it took Rev B's round route on run r38 over the machine's 47 GB
  if {$attempt == 1} {
    read_timing
    set ::scan_pins_free 1
    set ::clock_tree_built 1
    read_sdc_strict $::env(SDC_FILE)
    set_parasitics
  }
  global_route -start_incremental
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  global_route -end_incremental -resistance_aware
  puts $log "round $round  route attempt $attempt stopped on $pin_name (DRT-1231); [$net getName] rerouted"
}
v1_keepouts_remove $keepouts

if {![design_is_routed]} {
  error "eco_route: some nets are not routed"
}
close $log

write_db $out/5_3_eco_routed$round.odb
