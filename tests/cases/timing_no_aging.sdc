# Slice constraints, functional mode, without the aging derate
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# Hold scan_en low at sign-off. The flow leaves it free so that the scan
# paths also get hold repair in this mode. It is static while the clocks
# run functionally, and the shift mode times its setup.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # sign-off: scan enable held low in functional mode
  set_case_analysis 0 [get_ports scan_en]
} else {
  # flow: no setup check from the static scan enable
  set_false_path -setup -from [get_ports scan_en]
}

# derates: 5% OCV only
set_timing_derate -late -cell_delay 1.05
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

# L2 write and flush ports
# The top's budget at its own pins is 445 ps. Its port buffer in the 4 um
# margin and the wire to this edge take about 35 ps at SS with derates,
# and 25 ps are kept for the skew between the two levels' trees, so the
# slice sees 505 ps outside and keeps 573 ps for itself.
set l2_inputs [get_ports {l2_wr_valid l2_wr_data[*] l2_fl_ready}]
set l2_outputs [get_ports {l2_wr_ready l2_fl_valid l2_fl_data[*]}]
set_input_delay {*}$outside -max 505 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 505 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# ports toward the top
# Flop to flop across the channel. The top's end runs up to 200 um from
# the strip's centre to the outer slices, about 500 ps with its flop and
# repeaters, and 150 ps are kept for skew and the top's port buffers. The
# slice keeps 428 ps for its port flop and the wire to the edge.
set top_inputs [get_ports {rst_n cfg_req_* walk_start_* gnt_* rei_valid rei_tag[*] rei_line[*]}]
set top_outputs [get_ports {cfg_rsp_* walk_done_* iss_* rei_free}]
set_input_delay {*}$outside -max 650 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 650 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# scan ports
# Chains pass from slice to slice in the top, so these take the same
# split as the other ports toward the top. scan_en comes from a top pin
# on the west edge and gets the same outside share.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 650 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
