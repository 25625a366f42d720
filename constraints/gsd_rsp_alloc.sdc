# gsd_rsp_alloc: synthesis budget of the response allocator (ps, fF), built apart from the top

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Thresholds and tile credits arrive registered from up to 280 um away and go straight into
# registers here
set_input_delay 300 -clock clk [get_ports {held_one* held_two* held_three* rsp_credit*}]
set_input_delay 0 -clock clk [get_ports rst_n]

# The picks cross 280 um of band to the receive ports at both ends, and 210 um to the taps.
# With 250 ps the match was out of reach and synthesis let the credit loop slip by 80 ps.
set_output_delay 150 -clock clk [get_ports pick_tile*]
set_load 20 [get_ports pick_tile*]
