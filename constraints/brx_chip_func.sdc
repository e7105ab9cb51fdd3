# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# The divider is defined on the buffer after its toggle flop, because a generated clock on
# the flop's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
  [get_pins u_core/u_clkrst/u_half_buf/X]

# The forwarded clock is the data of the soft-bit port, so it is timed at its own pin.
create_generated_clock -name sb_clk -source [get_pins u_core/u_clkrst/u_half_buf/X] \
  -master_clock clk_half -divide_by 1 [get_ports sb_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan controls low, which selects the functional clocks in
# every clock mux and leaves the asynchronous resets to rst_n.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# SAMPLE PORT
# Each half of a sample is valid from 2.5 ns before to 2.0 ns after its edge at the pins,
# so it settles 7.5 ns after the other edge and changes no sooner than 2.0 ns after it.
set sample_inputs [get_ports {smp_data[*] smp_valid}]
set_input_delay -clock smp_clk -max 7.5 $sample_inputs
set_input_delay -clock smp_clk -min 2.0 $sample_inputs
set_input_delay -clock smp_clk -clock_fall -max 7.5 -add_delay $sample_inputs
set_input_delay -clock smp_clk -clock_fall -min 2.0 -add_delay $sample_inputs

# SOFT-BIT PORT
# The receiver samples on the falling edge of sb_clk and needs 2.0 ns on either side.
set softbit_outputs [get_ports {sb_data[*] sb_valid}]
set_output_delay -clock sb_clk -clock_fall -max 2.0 $softbit_outputs
set_output_delay -clock sb_clk -clock_fall -min -2.0 $softbit_outputs

# SPI PORT
set_input_delay -clock spi_sck -max 90.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 10.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min -5.0 [get_ports spi_miso]

# The clock idles low in SPI mode 0, so chip select changes while spi_sck is low and the
# first falling edge after it comes a full period after the rising edge that its input
# delay counts from. The clear of the read-data flop has two falling edges to settle.
# The testbench assertions spi_select_with_sck_low and spi_select_first_fall check this
# at every fall of spi_cs_n, the edge that releases the clear.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sck]

# Chip select forces spi_miso low only between frames, when the master does not sample it.
# At the start of a frame the read-data flop is still clear, so spi_miso does not change.
# The gate keeps its hold check. The testbench assertions spi_select_miso_clear,
# spi_select_miso_steady and spi_miso_sample_in_frame check both premises in every run.
set_false_path -setup -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# ASYNCHRONOUS PORTS
# rst_n asserts in every domain without a clock, and irq is a level that the host reads
# in its own time. Both keep an upper bound instead of a budget against a clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# CROSSINGS
# The sample FIFO's Gray pointers and words, and the SPI frame handshake, cross between
# unrelated clocks through synchronizers. Each crossing is bounded by one core period so
# that the pointer bits stay within one destination cycle of each other.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# BACKLOG STORE
# The store's SRAMs take up to 9.0 ns to read at the slow corner, so a read has two
# cycles to reach the read register. The cycle after a read starts no access, so the read
# data stays on the outputs until the second edge, and the register loads at that edge
# alone. The store's own assertions check both in every testbench run. Hold stays at the
# read's edge, since the next access may start at the edge that loads the register.
set store_rams [get_cells u_core/u_sched/u_store/u_bs*/u_mem]
set store_read [get_pins u_core/u_sched/u_store/read_entry*/D]
set_multicycle_path -setup 2 -from $store_rams -to $store_read
set_multicycle_path -hold 1 -from $store_rams -to $store_read
