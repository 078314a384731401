# rdu_tile, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift
# scan_en stays at 1 for the whole shift, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The functional budgets are kept, because the neighbours are the same tiles
# and only hold matters at this period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold budgets
# Every input comes from a port register of a neighbour tile or of the top,
# whose clock-to-QN at FF with the early derate is at least 28 ps, and the
# top's tree holds the tiles' clock pins within 10 ps of each other. Outputs
# must therefore arrive 28 ps after the mean clock, and inputs can be counted
# 18 ps after it.
set input_min 18
set output_min -28

# Scan chains
set_input_delay {*}$outside -max 503 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 503 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Data ports
set data_inputs [get_ports {rst_n row_* col_* flag_in[*]} -filter "direction == input"]
set data_outputs [get_ports {row_* col_* flag_out[*]} -filter "direction == output"]
set_input_delay {*}$outside -max 503 $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs
set_output_delay {*}$outside -max 503 $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs
