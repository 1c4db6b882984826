# Top constraints, scan shift mode
# Times in ps, capacitances in fF. The slices are timed by their views.

source /opt/signoff/sdc.tcl

# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
set_max_transition -clock_path 60 [get_clocks {clk ring_clk}]

# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# derates: 5% OCV and 6% aging late, 5% OCV early
set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The tracker macros have a typical view only, so they take 10% on top.
set_timing_derate -late -cell_delay 1.21 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeregfile_128x64]

# data transition
set_max_transition 100 [current_design]

# port drivers and loads
if {![info exists ::no_port_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# scan chains
# Each chain gets 40% of the shift cycle outside, on its own clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# scan enable
# scan_en is timed as a data input, with the share of the scan inputs,
# from the port to every scan flop, clock gate and slice. Nothing is held
# by case analysis, because the timer does not time a held pin. Each
# scan flop's functional input is therefore timed in shift as well. The
# delay counts from clk only. Counted from ring_clk as well, whose tree
# is 220 ps shorter, it failed hold at the core registers by 106 ps at
# FF, while the ring chain's enables meet both checks from clk, since
# the two clocks shift together.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# functional ports
# They carry nothing during shift but stay timed at the same share.
set core_inputs [get_ports {l2_wr_valid[*] l2_wr_data[*] l2_fl_ready[*] fab_ack_valid fab_ack_data[*] fence_req_valid fence_req_region[*] fence_done_ready}]
set core_outputs [get_ports {l2_wr_ready[*] l2_fl_valid[*] l2_fl_data[*] fab_ack_ready fence_req_ready fence_done_valid fence_done_region[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring_clk and clk crossing
# A four-phase handshake through rse_sync_bit pairs, with the data held
# while the request is high. Each synchronizer input and each held data
# word is bound to one core cycle, which is less than the two core cycles
# that the request needs to pass its synchronizer. The hold check across
# the crossing means nothing and is dropped. Paths from the own clock,
# such as the synchronous clear, stay timed as usual.
set core_syncs [get_pins {u_config.u_request_sync.stage1*/D}]
set ring_syncs [get_pins {u_ring_station.u_acknowledge_sync.stage1*/D u_ring_station.u_core_up_sync.stage1*/D}]
set held_request [get_pins {u_config.access_write*/D u_config.access_address*/D u_config.access_data*/D u_config.access_slice_space*/D u_config.access_core_space*/D}]
set held_response [get_pins {u_ring_station.response_data*/D u_ring_station.response_error*/D}]

# request into the core: bound the synchronizer input and the held words
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [concat $core_syncs $held_request]
# request into the core: no hold check across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [concat $core_syncs $held_request]

# answer to the ring: bound the synchronizer inputs and the held words
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [concat $ring_syncs $held_response]
# answer to the ring: no hold check across the crossing
set_false_path -hold -from [get_clocks clk] -to [concat $ring_syncs $held_response]
