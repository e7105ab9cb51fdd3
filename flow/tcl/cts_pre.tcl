source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/divider.tcl

# HALF-RATE DIVIDER
# The soft-bit flops follow their pads along the east edge, while the placer leaves the
# divider wherever the reset logic pulls it, about 1 mm from the clk_half multiplexer.
# It is moved here for the tree builder, and again after the tree, since the multiplexer
# moves in the tree stage (from 1125,1920 to 2013,1440 um in run 08).
brx_move_divider

source $::env(BRX_FLOW_TCL)/ties.tcl
detailed_placement
