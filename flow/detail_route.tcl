source $::env(FLOW_DIR)/platform.tcl

read_db $out/5_1_grt.odb
if {![grt::have_routes]} {
  error "detail_route: 5_1_grt.odb holds no global routes"
}

# V1 keep-outs at the clock gates' clock pins and V2 keep-outs along the SRAMs' pin edges
# (flow/v1_keepouts.tcl)
source $::env(FLOW_DIR)/v1_keepouts.tcl
set keepouts [v1_keepouts_add ICGx8DC* 5]
lappend keepouts {*}[macro_keepouts_add 45]

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -drc_report_iter_step 5 -verbose 1]
# DRT_END_ITER, when above 0, is the router's last pass, passes being numbered from 0, and 0 leaves
# the router's own bound; at 13 threads the first pass took 1 h 15 min (run r15), and at 11 threads the
# second ran at 13 min for each tenth, so a bound of 1 gives a routed database, with its violations,
# within one working session
set first_args $route_args
if {$::env(DRT_END_ITER) > 0} {
  lappend first_args -droute_end_iter $::env(DRT_END_ITER)
}
detailed_route {*}$first_args

# antennas, with a fresh route after each repair
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.txt] && $rounds < 3} {
  repair_antennas -iterations 5 -ratio_margin 20
  detailed_route {*}$route_args
  incr rounds
}

if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area

v1_keepouts_remove $keepouts

write_db $out/5_2_route.odb
