source $::env(BRX_FLOW_TCL)/setup.tcl
source $::env(BRX_FLOW_TCL)/divider.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 2.49 ohm and 0.145 fF per um. Run 14's routed
# clock nets ran 25% on Metal2, 41% on Metal3, 27% on Metal4 and 7% on Metal5, which
# averages 1.49 ohm and 0.168 fF per um on the platform's own layer values. The padding
# had balanced long branches (the large gates' subtrees) against short padded ones on the
# platform's figures, and routing then made the first 0.29 to 0.39 ns earlier and the
# small gates of sched up to 0.23 ns later (0.54 to 0.96 ns of skew), so the tree
# stage estimates clock wires with the routed average.
set_wire_rc -clock -resistance 1.49e-03 -capacitance 1.68e-04

# HALF-RATE DIVIDER
# The soft-bit flops follow their pads along the east edge, while the placer leaves the
# divider wherever the reset logic pulls it, about 1 mm from the clk_half multiplexer.
# It is moved here for the tree builder, and again after the tree, since the multiplexer
# moves in the tree stage (from 1125,1920 to 2013,1440 um in run 08).
brx_move_divider

source $::env(BRX_FLOW_TCL)/ties.tcl
detailed_placement
