set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# test mode bypasses the reset synchronizer and isolates the SRAMs
set_case_analysis 1 [get_ports test_mode]
# scan enable is high, so the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# core clock ports
set core_inputs [get_ports {rst_n test_mode scan_en in_valid in_key[*] in_length[*] in_timestamp[*] exp_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {in_ready res_valid res_location[*] res_new res_heavy exp_valid exp_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric clock ports
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[0]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[0]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# configuration handshake, fabric to core
# the request level enters a two-flop synchronizer, and the address, write data and direction held under it are sampled only after its output rises.
# One core period bounds both, so the held fields settle first.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between unrelated edges, the bound above replaces setup
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# configuration handshake and core reset status, core to fabric
# the acknowledge level and the core reset status enter two-flop synchronizers, and read data and the error flag are held until the acknowledge is seen.
# Here rst_n also reaches the status synchronizer through the bypass. One core period bounds all of them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check between unrelated edges, the bound above replaces setup
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
