source $::env(FLOW_DIR)/platform.tcl

read_db $out/5_0_groute.odb
if {![grt::have_routes]} {
  error "grt_repair: 5_0_groute.odb holds no global routes"
}
read_timing

set ::scan_pins_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_cell_rules
set_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4 $::env(GRT_ADJUST_M4)
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
if {$::env(GRT_ADJUST_GAP) > 0} {
  set_gap_adjustments $::env(GRT_ADJUST_GAP)
}
estimate_parasitics -global_routing

# electrical and timing repair on global route parasitics
# The margins are what detailed routing and extraction cost run r20 against its global route:
# 40 ps of setup and 17 ps of hold.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
if {$::env(GRT_SETUP_REPAIR_PASSES) > 0} {
  repair_setup $::env(GRT_SETUP_MARGIN) $::env(GRT_SETUP_REPAIR_PASSES)
}

# hold repair within a buffer budget, none when GRT_HOLD_BUFFER_PERCENT is 0
if {$::env(GRT_HOLD_BUFFER_PERCENT) > 0} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
  if {[catch {repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)} message]} {
    puts "grt_repair: hold repair stopped: $message"
  }
  set_dont_use {HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R}
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
}
global_route -start_incremental

# hold margin on the scan inputs
# Routing took run r30's scan input paths about 13 ps below their global-route hold slack, to -0.9 ps
# at FF on three of them, where the ECO stage's Vt swaps had no move. Each scan input port whose
# hold slack is under SCAN_IN_HOLD_MARGIN gets a delay cell behind it, up to three, while its setup
# slack stays above 200 ps (the ports' input delay is 400 ps of the 1000 ps period).
set block [ord::get_db_block]
set scan_delay_cells 0
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set port_names {}
foreach port [get_ports scan_in*] {
  lappend port_names [get_full_name $port]
}
foreach port_name [lsort -dictionary $port_names] {
  for {set step 0} {$step < 3} {incr step} {
    set port [get_ports $port_name]
    # a path end is read before the next search, which frees it
    set hold_path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if {$hold_path eq ""} {
      error "grt_repair: no timed hold path from $port_name"
    }
    set hold [get_property $hold_path slack]
    set setup_path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
    if {$setup_path eq ""} {
      error "grt_repair: no timed setup path from $port_name"
    }
    set setup [get_property $setup_path slack]
    if {$hold >= $::env(SCAN_IN_HOLD_MARGIN) || $setup < 200} break
    set net [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      error "grt_repair: $port_name drives no cell"
    }
    set box [[lindex $loads 0] getBBox]
    set name scan_in_hold_[incr scan_delay_cells]
    set cell [odb::dbInst_create $block $delay_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $new_net
    }
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    puts [format "grt_repair: %s hold %.1f ps, setup %.1f ps: delay cell scan_in_hold_%d" $port_name $hold $setup $scan_delay_cells]
  }
}
puts "grt_repair: $scan_delay_cells delay cells on scan inputs"
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/congestion_repair.rpt
check_placement -verbose

# antennas
# the ASAP7 technology LEF has no antenna rules, so this finds nothing unless the kit changes
if {[check_antennas -report_file $reports/grt_antennas.txt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
  check_antennas -report_file $reports/grt_antennas.txt
}

# reports at ss and ff
estimate_parasitics -global_routing
utl::redirectFileBegin $reports/grt_timing.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -setup
report_checks -path_delay max -corner ss -group_path_count 5 -format end
report_checks -path_delay min -corner ff -group_path_count 5 -format end
report_design_area
utl::redirectFileEnd

write_db $out/5_1_grt.odb
