# rdu_tile, functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan off
# scan_en is 0 in functional operation. It reaches all 4,888 scan and clock
# gate enables, so it is held at 0 here rather than timed within one period.
# The shift mode holds it at 1 and times the chains.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
# A neighbouring tile's input buffer and about 20 um of M4/M5 wire make the 4 fF load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written with rdu_timing_view set and no clock driver,
# because write_timing_model would count the driver into every arc.
if {![info exists ::rdu_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Port budgets
# Every port is registered on both sides, so each gets 503 ps outside and
# 412 ps inside of the 915 ps left after setup uncertainty.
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

# Rows, west in and east out
set row_inputs [get_ports {row_term_in[*] row_en_in[*] row_wake_in row_valid_in row_slot_in[*] row_load_in}]
set row_outputs [get_ports {row_term_out[*] row_en_out[*] row_wake_out row_valid_out row_slot_out[*] row_load_out}]
set_input_delay {*}$outside -max 503 $row_inputs
set_input_delay {*}$outside -min $input_min $row_inputs
set_output_delay {*}$outside -max 503 $row_outputs
set_output_delay {*}$outside -min $output_min $row_outputs

# Columns, north in and south out
set column_inputs [get_ports {col_term_in[*] col_en_in[*]}]
set column_outputs [get_ports {col_term_out[*] col_en_out[*]}]
set_input_delay {*}$outside -max 503 $column_inputs
set_input_delay {*}$outside -min $input_min $column_inputs
set_output_delay {*}$outside -max 503 $column_outputs
set_output_delay {*}$outside -min $output_min $column_outputs

# Flags, north in and south out
set_input_delay {*}$outside -max 503 [get_ports {flag_in[*]}]
set_input_delay {*}$outside -min $input_min [get_ports {flag_in[*]}]
set_output_delay {*}$outside -max 503 [get_ports {flag_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {flag_out[*]}]

# Reset and scan
set control_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max 503 $control_inputs
set_input_delay {*}$outside -min $input_min $control_inputs
set_output_delay {*}$outside -max 503 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]
