source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/ties.tcl

read_db $out/3_2_stitch.odb
read_timing

set ::scan_pins_free 1
read_sdc_strict $::env(SDC_FILE)
set_cell_rules
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# clock gate test enables
# The clock gates take their clock 60 to 100 ps ahead of the flops, so scan_en reaches their test
# enables through a branch of its own from the port buffer, which the repairs below buffer and time
# apart from the scan flops' fan-out (run r34's tree stage: -84 ps at a gate's SE).
set block [ord::get_db_block]
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm Y] getNet]
set pending [list $enable_net]
set gate_pins {}
set tree_buffers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend tree_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend gate_pins $iterm
    }
  }
}
if {[llength $gate_pins] == 0} {
  error "place: no clock gate test enable on scan_en"
}
set gate_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] scan_enable_gates]
set gate_net [odb::dbNet_create $block scan_enable_gates]
[$gate_buffer findITerm A] connect $enable_net
[$gate_buffer findITerm Y] connect $gate_net
foreach iterm $gate_pins {
  $iterm disconnect
  $iterm connect $gate_net
}
$gate_buffer setLocation {*}[$port_buffer getLocation]
$gate_buffer setPlacementStatus PLACED
# buffers of the old fan-out left with no load
set removed 0
foreach inst [lreverse $tree_buffers] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "place: [llength $gate_pins] clock gate test enables on their own branch, $removed buffers left with no load removed"

# electrical repair
split_tie_nets
estimate_parasitics -placement
repair_design -max_wire_length 200 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
write_db $out/3_3_legal.odb

# timing before repair
estimate_parasitics -placement
utl::redirectFileBegin $reports/legal_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format end
report_checks -path_delay max -corner ss -fields {fanout net} -digits 1
report_design_area
utl::redirectFileEnd
if {$::env(PLACE_STOP) eq "legal"} {
  exit 0
}

# timing repair
repair_setup 0 5
# HB1xp67 is freed only for hold repair, since the buffering steps would take it for a slow buffer
unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
repair_design -max_wire_length 200 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at ss and ff
estimate_parasitics -placement
utl::redirectFileBegin $reports/place_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area
utl::redirectFileEnd

write_db $out/3_place.odb
