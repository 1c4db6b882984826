# Slice constraints, scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core clock, shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# The reset is held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# derates: 5% OCV and 6% aging late, 5% OCV early
set_timing_derate -late -cell_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# The banks have a typical view only, so they take 10% on top.
set_timing_derate -late -cell_delay 1.21 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */fakeram_256x64]

# data transition
set_max_transition 100 [current_design]

# port drivers and loads
# Timing views are written without the driver, which would otherwise be
# counted into every arc of the view.
if {![info exists ::no_port_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# scan chains
# Each hop between slices in the top gets 40% of the shift cycle outside.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan enable
# scan_en is timed as a data input, with the share of the scan inputs,
# from the port to every scan flop and clock gate. Nothing is held by
# case analysis, because the timer does not time a held pin. Each scan
# flop's functional input is therefore timed in shift as well.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# functional ports
# They carry nothing during shift but stay timed at the same share.
set data_inputs [get_ports {l2_wr_valid l2_wr_data[*] l2_fl_ready cfg_req_* walk_start_* gnt_* rei_valid rei_tag[*] rei_line[*]}]
set data_outputs [get_ports {l2_wr_ready l2_fl_valid l2_fl_data[*] cfg_rsp_* walk_done_* iss_* rei_free}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
