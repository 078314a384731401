# rdu_tile with its clock defined on the reset input, so that no register is clocked
create_clock -name clk -period 943 [get_ports rst_n]
