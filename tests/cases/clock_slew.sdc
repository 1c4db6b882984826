# Clock slew case constraints
# Times in ps, capacitances in fF.

create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# data transition
set_max_transition 100 [current_design]

# ports
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

# The extra load on the leaf net sets its slew between the two limits
# at SS (about 82 ps), and the data net stays under both (about 54 ps).
set_load 10 [get_nets clk_leaf]
set_load 2 [get_nets stage]
