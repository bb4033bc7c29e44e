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

# CLOCK_TREE chooses the tree of clk: 'builder' (the tree builder, with the clock gates split and
# the SRAM clock pins hung on its register tree) or 'script' (built from the sinks up by
# clock_balance.tcl)
# routed run r15 used the builder; on the same placement the scripted tree (run r16) read 100 ps worse
# setup and 72 ps worse hold at global route before repair
source $::env(FLOW_DIR)/clock_balance.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [$block findNet clk]

# SLVT clock buffers and gates
# In LVT the tree of run r20 reached 365.4 ps of insertion delay at SS after routing, over the
# 350 ps limit. SLVT buffers are freed for the tree builder alone and barred again after it.
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
if {$::env(CLOCK_TREE) eq "builder"} {
  # macro clock pins off the tree
  # the tree builder would give the SRAMs a macro tree of their own, clocked well before the flops,
  # so they are taken off the clock net here and joined to the register tree once it is built
  set macro_pins {}
  set clock_tree_macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
      error "cts: [$inst getName] has no clock pin on clk"
    }
    $pin disconnect
    lappend macro_pins $pin
    set box [$inst getBBox]
    lappend clock_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # clock gates split by location
  # Each gate is copied, with the same enable and test enable, to groups of at most 30 of its
  # flops within 40 um, and each copy drives its group directly. Gated flops then sit one cell
  # below the gate tree, as deep as free flops, where the builder's own tree below each gate
  # added four levels (run r15). ICGx8DC keeps the clock pins under 60 ps of slew at TT, where
  # ICGx5 left 910 over (runs r18t and r18u). The enables are buffered again for their new loads.
  set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
  set gates {}
  foreach pin [$clock_net getITerms] {
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
      lappend gates [$pin getInst]
    }
  }
  set copies 0
  foreach inst $gates {
    incr copies [clock_gate_split $inst 30 40 $gate_master]
  }
  estimate_parasitics -placement
  repair_design -max_wire_length 200 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  set gates {}
  foreach pin [$clock_net getITerms] {
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
      lappend gates [$pin getInst]
    }
  }
  set register_sinks {}
  foreach pin [$clock_net getITerms] {
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      lappend register_sinks $pin
    }
  }
  puts "cts: [llength $macro_pins] macro clock pins set aside, [llength $register_sinks] flops and $copies clock gates on clk"

  # clock tree
  # Only clk and hclk are built, so the nets below the gates get no tree of their own. Buffers
  # 80 um apart took the flops from nine levels to six and the latest sink at SS from 402 ps to
  # 373 ps before balancing (runs r18b and r18r).
  unset_dont_use $clock_cells
  clock_tree_synthesis -clk_nets {clk hclk} -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_SL -macro_clustering_size 8 -macro_clustering_max_diameter 30 \
    -distance_between_buffers 80 -repair_clock_nets -dont_use_dummy_load

  # gates left without a clock
  # the builder can drop a gate from the tree of clk (14 flops of u_report.g_row[13] in run r18o),
  # so such a gate joins the net of the nearest gate that kept its clock
  set clocked {}
  set dropped {}
  foreach inst $gates {
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend dropped $inst
    } else {
      lappend clocked $inst
    }
  }
  foreach inst $dropped {
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_distance 0
    foreach other $clocked {
      lassign [$other getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    puts "cts: [$inst getName] had no clock and joins [$net getName]"
  }

  # macro clock pins on the register tree
  # each SRAM gets a leaf of its own beside its clock pin, driven from the net above the nearest
  # leaf, because a leaf shared with flops reached the export queue 60 um away at 415 ps (run r18j)
  set leaves {}
  foreach pin $register_sinks {
    set net [$pin getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set leaves [$net getName] [$driver getInst]
      }
    }
  }
  set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set macro_leaves 0
  foreach pin $macro_pins {
    lassign [clock_tree_pin_point $pin] pin_x pin_y
    set best ""
    set best_distance 0
    dict for {name buffer} $leaves {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set name clkbuf_macro_[incr macro_leaves]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [clock_tree_site $pin_x $pin_y] x y
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$pin getInst] getName] on $name beside [$best getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
  }
  puts "cts: [remove_clock_delay_buffers] delay buffers of the builder removed"

  # register root in series
  # the builder puts a second root buffer ahead of the register tree's own root at the same place,
  # which costs one stage on every flop and SRAM
  foreach inst [$block getInsts] {
    if {[string match clkbuf_regs_0_* [$inst getName]]} {
      puts "cts: [$inst getName] removed"
      clock_buffer_remove $inst
      break
    }
  }

  # root at the clock pin
  # the port's driver reached the builder's roots, 120 um north, at 80 ps through the bare wire
  set port [lindex [$clock_net getBTerms] 0]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
  set root [odb::dbInst_create $block $root_master clkbuf_pin]
  set root_net [odb::dbNet_create $block clkbuf_pin_net]
  $root_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$root_master getWidth] / 2}]
  $root setLocation $x [expr {max([$box yMin], [$core yMin] + [clock_tree_dbu 1])}]
  $root setPlacementStatus PLACED

  # clock gate copies halved by slew
  # The split by location bounds a copy's count and longest side, not its slew: run r27's
  # sign-off found 9 clock pins over 60 ps at TT, all below one copy of 26 flops over 61.6 um
  # (u_topcount/g_row[6].u_row.u_gate.icg_copy4), which global routing already put at 62.6 ps at
  # TT (run r29), where the other copies read 56.0 ps and less. With the tree built, each copy
  # whose worst flop slew at SS on placement parasitics is over GATE_SLEW_SS ps is halved, and
  # the new copy hangs on its gate's own leaf. That estimate ranks the copies differently from
  # global routing: on the same tree it puts icg_copy4 at 59.9 ps, fifth, and the five copies over
  # 49 ps at TT on run r29's global route all at 57.3 ps or more (run r30), so 55 ps halves them
  # and the copies close behind (21 of 663). GATE_SLEW_SS is off by default (flow/flow.mk) until the
  # ECO stage passes on a halved tree; set out of reach, nothing is halved and the tree is run r29's
  # (run r30's tree-only run repeats run r29's scan reorder figures).
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set gate_slews {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_slews [list [clock_gate_sink_slew $inst] $inst]
    }
  }
  set gate_slews [lsort -real -decreasing -index 0 $gate_slews]
  foreach item [lrange $gate_slews 0 39] {
    puts [format "cts: gate slew %.1f ps at SS, %s" [lindex $item 0] [[lindex $item 1] getName]]
  }
  # A copy is halved too where its flops spread over more than GATE_HPWL um (half-perimeter): after
  # run r30's route the worst gated net, u_topcount/u_report.g_row[10].u_gate.icg, read 58.6 ps at
  # TT with 14 flops over 67.5 um, below GATE_SLEW_SS in the placement estimate, and the next
  # widest nets (66.0 um) came after it.
  set halved 0
  set wide 0
  foreach item $gate_slews {
    lassign $item slew inst
    set hpwl [clock_gate_sink_hpwl $inst]
    if {$slew <= $::env(GATE_SLEW_SS) && $hpwl <= $::env(GATE_HPWL)} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] < 3} continue
    if {$slew <= $::env(GATE_SLEW_SS)} {
      incr wide
    }
    lappend gate_slews [list 0 [clock_gate_halve $inst]]
    incr halved
  }
  estimate_parasitics -placement
  set worst 0
  foreach item $gate_slews {
    set worst [expr {max($worst, [clock_gate_sink_slew [lindex $item 1]])}]
  }
  puts [format "cts: %d of %d clock gate copies halved over %s ps at SS or %s um (%d by width alone), worst copy now %.1f ps" \
    $halved [expr {[llength $gate_slews] - $halved}] $::env(GATE_SLEW_SS) $::env(GATE_HPWL) $wide $worst]

  # clock gate test enables
  # After run r30's route, 16 test-enable pins (SE) of clock gate copies were over the 320 ps slew
  # limit at SS (346.6 ps worst), 13 of them on one resizer net into 45 ICGx8DC pins over 41.0 by
  # 33.7 um, which the global-route estimate had held within the limit less its margin. Each group of
  # at most 12 pins within 20 um gets its own buffer, ahead of the repairs.
  set buffers [clock_gate_test_enables 12 20 [$db findMaster BUFx4f_ASAP7_75t_R]]
  puts "cts: $buffers test-enable buffers for the clock gates"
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
  set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set upper_master [$db findMaster BUFx16f_ASAP7_75t_SL]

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
    lappend gate_inputs {*}[clock_tree_gate $inst 30 8 {40 60} $leaf_master [$db findMaster ICGx8DC_ASAP7_75t_SL]]
  }
  lassign [clock_tree_levels $sinks [dict create 2 $gate_inputs] 30 {8 6} {40 60} $leaf_master $upper_master] top levels
  puts "cts: [llength $sinks] sinks on clk, [llength $gates] clock gates in [llength $gate_inputs] copies, $levels levels"

  # root at the clock pin
  set port [lindex [$clock_net getBTerms] 0]
  set box [$port getBBox]
  set core [$block getCoreArea]
  lassign [clock_tree_site [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [$core yMin] + [clock_tree_dbu 1])}]] x y
  set root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] clktree_root]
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
  unset_dont_use $clock_cells
  clock_tree_synthesis -clk_nets hclk -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_SL -repair_clock_nets -dont_use_dummy_load
} else {
  error "cts: CLOCK_TREE is '$::env(CLOCK_TREE)', not builder or script"
}

# branch balancing
# pads of BUFx2 (26 to 40 ps each at SS) bring every early branch, gate and sink up to the latest
# sink. With a step of 25 ps the pads raised the latest sink by 12 ps, with 35 ps by 1 ps (runs
# r18c and r18t).
balance_clock_tree clk BUFx2_ASAP7_75t_L 35 6
set_dont_use $clock_cells
detailed_placement

# scan chains by clock leaf
# The chains are stitched before the tree, so neighbours in a chain often sit on different leaves.
# On run r19's tree, 3,144 of the 3,652 endpoints that missed hold before repair were scan inputs.
source $::env(FLOW_DIR)/scan_reorder.tcl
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
  repair_setup 0 $::env(SETUP_REPAIR_PASSES)
}
# HB1xp67 is freed only for hold repair, where the macro inputs need its delay
unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
repair_design -max_wire_length 200 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# clock trim
# The balance's pads add 18 to 47 ps each, by their input slew, so the branches that they reach can
# overshoot the latest sink (run r34: 350.3 ps in the balance, 360.0 ps at the end of this stage).
set trimmed [clock_vt_trim clk 272 338 8]
puts "cts: $trimmed clock buffers trimmed by flavour"

# reports at ss and ff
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
write_verilog $out/4_cts.v
