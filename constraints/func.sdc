set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# mission mode keeps test_mode low
# The implementation flow sets scan_pins_free to leave test_mode live, so that its fan-out is
# buffered, since repair passes over a net held constant (run r09: an inverter of test_mode drove
# 706 SRAM isolation gates). scan_en is live in this mode at sign-off too, so that its paths to
# the scan flops' SE pins and to the clock gates' test enables are timed at 1 GHz.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs carry twice the standard derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# west edge, descriptors
set_input_delay {*}$core -max 450 [get_ports {in_valid in_key[*] in_length[*] in_timestamp[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_key[*] in_length[*] in_timestamp[*]}]
set_output_delay {*}$core -max 450 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# east edge, results and export
set_output_delay {*}$core -max 500 [get_ports {res_valid res_location[*] res_new res_heavy exp_valid exp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_location[*] res_new res_heavy exp_valid exp_data[*]}]
set_input_delay {*}$core -max 500 [get_ports exp_ready]
set_input_delay {*}$core -min 0 [get_ports exp_ready]

# north edge, AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# south edge, scan and test
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 400 [concat $core_scan_in [get_ports {test_mode scan_en}]]
set_input_delay {*}$core -min 0 [concat $core_scan_in [get_ports {test_mode scan_en}]]
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]

# core reset
# rst_n only reaches the release synchronizer, so it is bounded to one core period with no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the assertion is asynchronous, so it has no hold or removal window to meet
set_false_path -hold -from [get_ports rst_n]

# static test mode in the flow
# test_mode is static in every mode and held by case analysis at sign-off, so no path from it is timed
if {[info exists ::scan_pins_free] && $::scan_pins_free} {
  set_false_path -from [get_ports test_mode]
}

# configuration handshake, fabric to core
# the request level enters a two-flop synchronizer, and the address, write data and direction held under it are sampled only after its output rises.
# One core period bounds both, so the held fields settle first.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between unrelated edges, the bound above replaces setup
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# configuration handshake and core reset status, core to fabric
# the acknowledge level and the core reset status enter two-flop synchronizers, and read data and the error flag are held until the acknowledge is seen.
# One core period bounds them, well inside the two fabric cycles of the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between unrelated edges, the bound above replaces setup
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan enable into the fabric domain
# scan_en is timed against clk, but chain 0's flops and the fabric clock gates take it on hclk. It
# changes only in the test modes, with both clocks at 100 MHz, so one hclk period bounds it there
# in place of the core period above, which its input delay alone nearly fills.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
