BRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BRX_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = brx_chip
export PLATFORM = ihp-sg13g2
export BRX_FLOW_TCL = $(BRX_ROOT)/flow/tcl
export BRX_FLOOR_SETTINGS ?= $(BRX_ROOT)/flow/floorplan.cfg

# SOURCES
export VERILOG_FILES = $(wildcard $(BRX_ROOT)/rtl/brx_pkg.sv) \
  $(filter-out %/brx_pkg.sv,$(wildcard $(BRX_ROOT)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(BRX_ROOT)/rtl $(wildcard $(BRX_ROOT)/rtl/gen)
export SDC_FILE = $(BRX_ROOT)/constraints/brx_chip_func.sdc
export BRX_SDC = $(SDC_FILE)

# MACROS
BRX_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(BRX_MACROS),$(BRX_SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(BRX_MACROS),$(BRX_SRAM)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(BRX_MACROS),$(BRX_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(BRX_MACROS),$(BRX_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(BRX_MACROS),$(BRX_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export DONT_USE_CELLS = sg13g2_IOPad*
# The netlist is written without source attributes, since their file names hold the
# checkout's path.
export SYNTH_REPEATABLE_BUILD = 1

# FLOORPLAN
# The floorplan's first hook sets the frozen die and core from the settings file and
# reports the utilization that the netlist gives in them.
export FOOTPRINT_TCL = $(BRX_FLOW_TCL)/pads.tcl
export POST_FLOORPLAN_TCL = $(BRX_FLOW_TCL)/tie_share.tcl
export PRE_FLOORPLAN_TCL = $(BRX_FLOW_TCL)/floorplan.tcl
export MAKE_TRACKS = $(BRX_FLOW_TCL)/tracks.tcl
export FASTROUTE_TCL = $(BRX_FLOW_TCL)/route.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
export MACRO_PLACEMENT_TCL = $(BRX_FLOW_TCL)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(BRX_FLOW_TCL)/pdn.tcl
export POST_PDN_TCL = $(BRX_FLOW_TCL)/pad_straps.tcl

# ROUTING
# Signals stay on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the ring and the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
# The constraints hold core nets to 1.2 ns. Routed nets read up to 0.6 ns slower than
# their placement estimates in run 09 (1.63 ns against 1.0), so repair holds every pin
# to 60% of its limit, 0.72 ns on the core's nets.
export SLEW_MARGIN = 40
export POST_GLOBAL_PLACE_TCL = $(BRX_FLOW_TCL)/place_post.tcl
export POST_RESIZE_TCL = $(BRX_FLOW_TCL)/supply.tcl
export POST_DETAIL_PLACE_TCL = $(BRX_FLOW_TCL)/supply.tcl
# improve_placement finds overlaps that the legalizer's own check does not, then stops
# with "bad optional access", so detailed placement ends with the legalizer and mirroring.
export ENABLE_DPO = 0

# CLOCK TREE
export PRE_CTS_TCL = $(BRX_FLOW_TCL)/cts_pre.tcl

# The kit's fanout limit of 8 binds the clock nets too, so leaves are clustered at 8. Two
# levels of clustering and trunk buffers every 200 um gave a mean arrival 0.4 ns lower
# than one level and 100 um on the trial database. On the 2,907 um die a buffer every
# 400 um gave a flops' mean 0.24 ns lower than every 200 um (2.934 against 3.175 ns at
# the first tree adjustment, run 28's trials). CTS_ARGS replaces the single settings, so
# every option is given here.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -sink_clustering_levels 2 -distance_between_buffers 400 -repair_clock_nets

# Port budgets follow the tree, so timing is repaired in the tree's hook, after the
# constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BRX_FLOW_TCL)/cts_post.tcl
export HOLD_SLACK_MARGIN = 0.08
# The flow's metric reports time every path again at each step, which costs minutes a step
# on this design and is read by nothing here.
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(BRX_FLOW_TCL)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(BRX_FLOW_TCL)/grt_post.tcl
# Overflow over the upright SRAMs falls to about 40 gcells in 80 rounds and no further,
# along one strap column of each loop-state SRAM. The route goes on with it, and the
# detailed router is left to clear it.
# Antennas are repaired once, with a margin, in the hook after global routing, so the
# flow's own round before it is switched off, and detailed routing gets two rounds at most,
# each of which routes again.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GLOBAL_ROUTE_ARGS = -congestion_iterations 80 -congestion_report_iter_step 20 -verbose \
  -allow_congestion

# DETAILED ROUTING
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Fillers are placed after detailed routing. Placed before it, they left the antenna
# repair that follows the router no room for its diodes (DPL-0036 after 46 minutes of
# routing in run 08).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL
# Overlapping supply cuts are cleaned up before the final database and DEF are written.
export PRE_FINAL_REPORT_TCL = $(BRX_FLOW_TCL)/final_pre.tcl
