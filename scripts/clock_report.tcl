source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
read_db $::env(REPORT_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs [string toupper $corner]] {
  read_liberty $lib
}

set ::scan_pins_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# a routed database is read with the flow's extracted SPEF, a placed one is estimated as the tree stage does
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  set_parasitics
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# late rising arrival at every edge-triggered sink of clk
# clock gates are latches in their Liberty and are left out, while the flops behind them stay in
set sinks [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set file [open $::env(REPORT_FILE) a]
puts $file "corner $corner [file tail $::env(REPORT_DB)]"
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts $file "unclocked [get_full_name $pin]"
    continue
  }
  set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "flop"}]
  puts $file "sink $kind [get_full_name $pin] [format %.1f $arrival]"
}
close $file
