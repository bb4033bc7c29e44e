# Hold at FF in one of sign-off's modes, in a session of its own with only FF timing loaded, as
# sign-off times it: MODE_HOLD_SDC is the mode's SDC, read without the flow's scan_pins_free, so
# that test_mode is held as at sign-off. The parasitics are the flow's own extraction, not
# sign-off's FF one, so the register that at_mean_arrival takes as the inputs' reference can
# differ. The ECO stage times the flow's view of the mission mode only, and run r38's Rev B passed
# it with +0.1 ps, while sign-off read -3.1 ps at the reset synchronizer in capture and shift
# mode, and this view -16.2 ps there and -1.7 ps at a scan enable pin in the mission mode (where
# sign-off read +6.2 ps).
# Writes each endpoint under MODE_HOLD_MARGIN as "pin slack" (ps) to MODE_HOLD_OUT.
source $::env(FLOW_DIR)/platform.tcl

read_db $::env(MODE_HOLD_DB)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs FF] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc_strict $::env(MODE_HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODE_HOLD_SPEF)

set file [open $::env(MODE_HOLD_OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(MODE_HOLD_MARGIN)] {
  puts $file "[get_full_name [$path_end pin]] [format %.2f [sta::time_sta_ui [$path_end slack]]]"
  incr count
}
close $file
puts "mode_hold: [file tail $::env(MODE_HOLD_SDC)] $count endpoints under $::env(MODE_HOLD_MARGIN) ps"
