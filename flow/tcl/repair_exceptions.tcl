# HALF-RATE PATHS
# With both corners in one session, clk_half and sb_clk take the slow corner's latency up
# to the divider at the fast corner too. Repair then sees hold misses of up to 2 ns into
# clk_half and setup misses at the soft-bit port that neither corner shows on its own
# (run 08: -0.69 ns at sb_data[7] here, +3.84 ns in a session of the slow corner alone).
# These paths are left out of the flow's repair, which writes this into every later
# stage's constraints, and the timing stage after routing repairs them one corner at a
# time against the project's own constraints.
set_false_path -from [get_clocks {clk_half sb_clk}]
set_false_path -to [get_clocks {clk_half sb_clk}]
