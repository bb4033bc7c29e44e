source $::env(FLOW_DIR)/platform.tcl

read_db $out/3_place.odb
read_timing

set ::scan_pins_free 1
read_sdc_strict $::env(SDC_FILE)
set_cell_rules
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# the platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 and above at about 19
set_wire_rc -clock -layer M5

# CLOCK_TREE chooses the tree of clk: 'builder' (the tree builder, with the SRAM clock pins hung on
# its register tree) or 'script' (built from the sinks up by clock_balance.tcl)
# routed run r15 used the builder; on the same placement the scripted tree (run r16) read 100 ps worse
# setup and 72 ps worse hold at global route before repair
source $::env(FLOW_DIR)/clock_balance.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [$block findNet clk]
if {$::env(CLOCK_TREE) eq "builder"} {
  # macro clock pins off the tree
  # the tree builder would give the SRAMs a macro tree of their own, clocked well before the flops,
  # so they are taken off the clock net here and joined to the register tree once it is built
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] has no clock pin on clk"
    }
    $pin disconnect
    lappend macro_pins $pin
  }
  set register_sinks {}
  foreach pin [$clock_net getITerms] {
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      lappend register_sinks $pin
    }
  }
  puts "cts: [llength $macro_pins] macro clock pins set aside, [llength $register_sinks] flops on clk"

  # clock tree
  # clusters of 30 within 60 um with BUFx12f leaves, and tighter groups of the 45 clock gates, took about
  # 60 ps off the insertion at SS against the builder's own choice of 10 sinks and BUFx8 leaves
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_L -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
    -repair_clock_nets -dont_use_dummy_load

  # macro clock pins onto the nearest leaf buffer of the register tree
  set leaves {}
  foreach pin $register_sinks {
    set net [$pin getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set leaves [$net getName] [$driver getInst]
      }
    }
  }
  foreach pin $macro_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name buffer} $leaves {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    $pin connect [$block findNet $best]
    puts "cts: [[$pin getInst] getName] on $best, [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its buffer"
  }
  puts "cts: [remove_clock_delay_buffers] delay buffers of the builder removed"
} elseif {$::env(CLOCK_TREE) eq "script"} {
  # clock tree of clk
  # the builder's binary tree put the flops nine buffers deep behind a root 128 um from the pin (run r11),
  # so the tree is built here from the sinks up, with each clock gate copied down to groups of 8 of its
  # own leaves so that gated sinks lie as deep as free ones
  set clock_tree_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend clock_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set upper_master [$db findMaster BUFx16f_ASAP7_75t_L]

  set sinks {}
  set gates {}
  foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend sinks [list {*}[clock_tree_pin_point $pin] $pin]
    }
  }
  set gate_inputs {}
  foreach inst $gates {
    lappend gate_inputs {*}[clock_tree_gate $inst 30 8 {40 60} $leaf_master [$db findMaster ICGx8DC_ASAP7_75t_L]]
  }
  lassign [clock_tree_levels $sinks [dict create 2 $gate_inputs] 30 {8 6} {40 60} $leaf_master $upper_master] top levels
  puts "cts: [llength $sinks] sinks on clk, [llength $gates] clock gates in [llength $gate_inputs] copies, $levels levels"

  # root at the clock pin
  set port [lindex [$clock_net getBTerms] 0]
  set box [$port getBBox]
  set core [$block getCoreArea]
  lassign [clock_tree_site [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [$core yMin] + [clock_tree_dbu 1])}]] x y
  set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clktree_root]
  set root_net [odb::dbNet_create $block clktree_root_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
  foreach item $top {
    [lindex $item 2] connect $root_net
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts "cts: root drives [llength $top] inputs, $clock_tree_count buffers"

  # tree of hclk
  # the repair of long clock wires here also buffers the root net of clk
  clock_tree_synthesis -clk_nets hclk -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_L -repair_clock_nets -dont_use_dummy_load
} else {
  error "cts: CLOCK_TREE is '$::env(CLOCK_TREE)', not builder or script"
}

# branch balancing
# pads of BUFx2 (about 25 ps each at SS) bring every early branch, gate and sink up to the latest sink
balance_clock_tree clk BUFx2_ASAP7_75t_L 25 6
detailed_placement
if {$::env(CTS_STOP) eq "tree"} {
  write_db $out/4_1_tree.odb
  exit 0
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

utl::redirectFileBegin $reports/cts_tree.txt
report_clock_skew -setup
report_clock_latency -clocks clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd

# timing repair
# setup passes are bounded by SETUP_REPAIR_PASSES, and 0 skips setup repair
if {$::env(SETUP_REPAIR_PASSES) > 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes $::env(SETUP_REPAIR_PASSES)
}
# HB1xp67 is freed only for hold repair, where the macro inputs need its delay
unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement -verbose

# reports at ss and ff
estimate_parasitics -placement
utl::redirectFileBegin $reports/cts_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_design_area
utl::redirectFileEnd

write_db $out/4_cts.odb
