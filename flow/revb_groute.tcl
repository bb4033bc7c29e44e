source $::env(FLOW_DIR)/platform.tcl

read_db $out/5_1_revb.odb
read_timing

set ::scan_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# every signal wire is taken off and the design routed afresh
# A detailed route on a routed database of this design passed 33 GB within its first pass in every
# trial, the Rev B route on run r24's database at 37 GB, while a route from no wires peaked at
# 38.4 GB at its end (runs r20 and r24).
set block [ord::get_db_block]
set unrouted 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getTermCount] < 2} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set log [open $reports/revb_route.txt w]
puts $log "$unrouted nets without wires after the outline step, $cleared wired nets cleared"
close $log

# global route, with Rev A's settings
global_route -congestion_iterations 20 -allow_congestion -resistance_aware \
  -congestion_report_file $reports/revb_congestion.rpt -verbose

# electrical and timing repair on global route parasitics, with Rev A's margins
# The outline step stretches the nets that cross the moved rows. Repaired only after the detailed
# route, by Vt swaps, run r32's Rev B kept 219 pins over the slew limit behind SLVT buffers. Rev A's
# logic is kept, so the repair adds buffers and sizes only.
set_cell_rules
set_parasitics
estimate_parasitics -global_routing
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
if {$::env(GRT_SETUP_REPAIR_PASSES) > 0} {
  allow_slvt
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 20 -max_passes $::env(GRT_SETUP_REPAIR_PASSES) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  set_dont_use *_ASAP7_75t_SL
}
if {$::env(GRT_HOLD_BUFFER_PERCENT) > 0} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
  if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
    puts "revb_groute: hold repair stopped: $message"
  }
  set_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
}
# only new and resized cells move, since the outline step has already moved nearly a fifth of the
# cells, all that Rev B may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -resistance_aware -congestion_report_file $reports/revb_congestion_repair.rpt
check_placement -verbose

# reports at ss and ff
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/revb_grt_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_design_area
utl::redirectFileEnd

write_db $out/5_2_groute.odb
