# CLOCK
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode holds scan_en low, so the clock gates follow their enables and the flops take
# their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
# Outside figures of the Pampero-LDC plan, Port budgets (ps)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Map stream
set_input_delay {*}$outside -min 0 [get_ports {map_data* map_valid}]
set_input_delay {*}$outside -max 400 [get_ports {map_data* map_valid}]
set_output_delay {*}$outside -min 0 [get_ports {map_ready map_done map_error}]
set_output_delay {*}$outside -max 400 [get_ports {map_ready map_done map_error}]

# AXI4 read and write masters
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                           m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready
                            m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_wdata* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$outside -min 0 $axi_inputs
set_input_delay {*}$outside -max 356 $axi_inputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_output_delay {*}$outside -max 356 $axi_outputs

# Pass-through bus
set_input_delay {*}$outside -min 0 [get_ports pt_in*]
set_input_delay {*}$outside -max 444 [get_ports pt_in*]
set_output_delay {*}$outside -min 0 [get_ports pt_out*]
set_output_delay {*}$outside -max 444 [get_ports pt_out*]

# Reset and scan
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 444 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max 444 [get_ports scan_out*]
