create_clock -name clk_core -period 4.45 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins u_core/u_clkrst/u_half_buf/X]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
