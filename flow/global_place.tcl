source $::env(FLOW_DIR)/platform.tcl

read_db $out/2_3_pdn.odb
read_timing

set ::scan_pins_free 1
read_sdc_strict $::env(SDC_FILE)
set_cell_rules
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# port buffers
remove_buffers
buffer_ports

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
global_connect
write_db $out/3_1_gplace.odb

# unconstrained endpoints, unmatched constraints, illegal macros and open supplies fail the stage
source $::env(FLOW_DIR)/place_checks.tcl
exit [expr {[llength $failures] > 0}]

