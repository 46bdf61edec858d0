# CLOCK
create_clock -name core_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# A bad input for make mode-clocks: with scan_en held at 1, the timer passes no edge through the
# clock gates, and the flops behind them are not clocked in this mode.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [get_ports *]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 2000 [all_outputs]
