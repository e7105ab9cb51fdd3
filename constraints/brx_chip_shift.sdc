# CLOCKS
# Every clock mux selects clk_core in test mode, so one clock reaches every register.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Only test_mode is held. scan_en stays free so that both the shift paths and the capture
# paths between the former clock domains are timed.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# DESIGN RULES
# Core nets are held to 1.2 ns of transition at every corner. That is the cells' 1.263 ns
# table point, above which their delays are extrapolated over a sparse last step to
# 2.5 ns, and about a seventh of the clock period. Run 07's placement left 1 to 2 ns
# slews under the cells' own 2.5 ns limit, and placed slack then moved by 1 ns between
# runs.
set_max_transition 1.2 [current_design]

# The output pads drive the board's 10 pF at 6 ns or less, inside their delay tables
# (to 15 pF) though above their own limits (2.1 pF, 1.2 ns). The timer holds a pin to the
# tighter of its limits, so no port limit can loosen the core's 1.2 ns there. Sign-off is
# told that the pads' outside pins face the board, and their bond pads stay open.
set_max_capacitance 15.0 [current_design]

# TESTER PORTS
set tester_inputs [get_ports {scan_en rst_n smp_* spi_sck spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max 20.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs
set_output_delay -clock clk_core -max 15.0 [all_outputs]
set_output_delay -clock clk_core -min 0.0 [all_outputs]
