source $::env(FLOW_DIR)/platform.tcl

# detailed route of Rev B's global route (flow/revb_groute.tcl)
read_db $out/5_2_groute.odb
if {![grt::have_routes]} {
  error "revb_route: 5_2_groute.odb holds no global routes"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# the report keeps Rev A's name, since the ECO stage (flow/eco.tcl) reads it
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
# V1 keep-outs at the clock gates' clock pins and V2 keep-outs along the SRAMs' pin edges, as in
# Rev A's route (flow/v1_keepouts.tcl)
source $::env(FLOW_DIR)/v1_keepouts.tcl
set keepouts [v1_keepouts_add ICGx8DC* 5]
lappend keepouts {*}[macro_keepouts_add 45]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "revb_route: some nets are not routed"
}
v1_keepouts_remove $keepouts

write_db $out/5_2_route.odb
