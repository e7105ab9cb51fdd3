BRX_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BRX_WORK = $(BRX_FLOW_ROOT)/build/flow
BRX_RESULTS = $(BRX_WORK)/results/ihp-sg13g2/brx_chip/base
NUM_CORES ?= 2

BRX_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BRX_FLOW_ROOT)/flow/config.mk WORK_HOME=$(BRX_WORK) NUM_CORES=$(NUM_CORES)

# STAGES
# ORFS rebuilds a stage when a file it depends on is newer than its result, and it does
# not see the settings and scripts of its hooks. Each stage's result therefore carries a
# stamp, a hash of its section of the settings and of the files it reads. Before a run,
# results whose stamps still match are dated in stage order, and the first stage whose
# inputs changed loses its result, so the run restarts there whatever the files' dates.
BRX_LOGS = $(BRX_WORK)/logs/ihp-sg13g2/brx_chip/base
BRX_STAMP = sh $(BRX_FLOW_ROOT)/flow/stamp.sh
BRX_RUN = $(BRX_STAMP) check $(BRX_RESULTS) $(BRX_LOGS) && \
  { $(BRX_ORFS) $(1); status=$$?; $(BRX_STAMP) record $(BRX_RESULTS) $(BRX_LOGS); exit $$status; }

.PHONY: synth floorplan gpl place cts route final
synth:
	$(call BRX_RUN,synth)

floorplan:
	$(call BRX_RUN,floorplan)

gpl:
	$(call BRX_RUN,$(BRX_RESULTS)/3_3_place_gp.odb)

place:
	$(call BRX_RUN,place)

cts:
	$(call BRX_RUN,cts)

route:
	$(call BRX_RUN,route)

# The final stage writes 6_final.odb with its report, and the GDS is streamed from it.
final:
	$(call BRX_RUN,finish)
	$(BRX_ORFS) run RUN_SCRIPT=$(BRX_FLOW_ROOT)/flow/tcl/final_supply.tcl RUN_LOG_NAME_STEM=6_supply

# FLOORPLAN CHECK
# The placed database is held to the settings that built it: utilization, halos, macro
# orientation and pin edges, pad sides, routing layers and, once stitched, scan chains.
CHECK_FLOORPLAN_ODB ?= $(BRX_RESULTS)/3_3_place_gp.odb
CHECK_FLOORPLAN_SETTINGS ?= $(BRX_FLOW_ROOT)/flow/floorplan.cfg
BRX_CHECK_FLOORPLAN = openroad -python -no_splash -exit $(BRX_FLOW_ROOT)/scripts/check_floorplan.py \
  --floorplan $(BRX_RESULTS)/2_floorplan.odb --placed $(CHECK_FLOORPLAN_ODB)
BRX_NEGATIVE = $(BRX_WORK)/check_floorplan_negative

.PHONY: check-floorplan check-floorplan-negative
check-floorplan:
	set -e; set -- $$($(BRX_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER | awk '{print $$2}'); \
	$(BRX_CHECK_FLOORPLAN) --settings $(CHECK_FLOORPLAN_SETTINGS) --min-layer $$1 --max-layer $$2

# u_st1 is planned upright the other way round, with its pins facing west, u_bs1 is planned
# mirrored, with its pins facing north, the outline is set to the trial run's 2,590 um die
# and the utilization limit to 0.505, so the placed database must fail on the orientation
# and pin edge of both macros, the outline and the utilization.
check-floorplan-negative:
	@mkdir -p $(BRX_NEGATIVE)
	@sed -e 's/^\(macro u_st1 .*\) R90 *E /\1 R270   W /' -e 's/^\(macro u_bs1 .*\) R0 *S /\1 MX     N /' \
	  -e 's/^outline [0-9.]* /outline 2590 /' -e 's/^utilization .*/utilization 0.50 0.005/' \
	  $(CHECK_FLOORPLAN_SETTINGS) > $(BRX_NEGATIVE)/floorplan.cfg
	@for name in u_st1 u_bs1; do \
	  if ! grep "^macro $$name " $(BRX_NEGATIVE)/floorplan.cfg | grep -qv -F -x -f $(CHECK_FLOORPLAN_SETTINGS); then \
	    echo "check-floorplan-negative: FAIL: $$name was not changed in the settings"; exit 1; fi; \
	done
	@if $(MAKE) --no-print-directory -f $(BRX_FLOW_ROOT)/flow/flow.mk check-floorplan \
	    CHECK_FLOORPLAN_SETTINGS=$(BRX_NEGATIVE)/floorplan.cfg > $(BRX_NEGATIVE)/check.log 2>&1; then \
	  echo "check-floorplan-negative: FAIL: the check passed with u_st1 and u_bs1 turned round"; exit 1; fi
	@for item in 'u_st1 orientation' 'u_st1 pin edge' 'u_bs1 orientation' 'u_bs1 pin edge' outline utilization; do \
	  grep -q "^FAIL  $$item" $(BRX_NEGATIVE)/check.log || \
	    { cat $(BRX_NEGATIVE)/check.log; echo "check-floorplan-negative: FAIL: no failure on $$item"; exit 1; }; \
	done
	@echo "check-floorplan-negative: PASS (u_st1 and u_bs1 turned round fail on orientation and pin edge, a 2,590 um die on the outline, a 0.505 limit on the utilization)"

# AREA BY UNIT
# A second synthesis keeps every module above a few hundred gates apart, so that each
# unit's cells and area can be read in its report. The chip itself is built from the
# flat synthesis above.
.PHONY: synth-units
synth-units:
	$(BRX_ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=200 synth
	python3 $(BRX_FLOW_ROOT)/flow/unit_area.py \
	  $(BRX_WORK)/reports/ihp-sg13g2/brx_chip/units/synth_stat.txt | tee $(BRX_WORK)/unit_area.txt

# CONGESTION
.PHONY: congestion
congestion:
	$(BRX_ORFS) run RUN_SCRIPT=$(BRX_FLOW_ROOT)/flow/tcl/congestion.tcl RUN_LOG_NAME_STEM=congestion

# TIMING ECO
# The routed chip is repaired one corner and one mode a session. A round is
# corner:mode:repairs, the repairs being clock, setup, hold or setup+hold, each after a repair of
# slew and capacitance. Each round reads the sign-off extraction of its own input and
# routes the nets that it touched again. The last round's database becomes 5_route.odb,
# from which the final stage continues. The final stage's results are removed with it,
# since their stamps would otherwise still match and the stage would not run again.
# Run 09 used three rounds: setup and hold at slow in func, then hold at fast in each mode.
# Each round starts with repair_design at its own corner, and at the fast corner that
# left weak buffers on long nets (run 13: a buf_1 at 1.39 ns of slew into 221 fF, which
# took setup at slow from met to -1.36 ns), so a last round repairs setup at slow again.
# A first round balances the clock tree on the extraction (flow/tcl/clock_eco.tcl). In
# run 15 scan_en missed setup at the sample port's falling-edge flops in shift at the fast
# corner (-0.04 ns, a half-cycle path from the tester's 20 ns input delay), so the shift
# round at fast repairs setup too. In run 19 the clock round balanced the functional mode
# alone and left the sample port's rising flops, which only shift clocks from clk_core,
# 0.35 ns early there, so a second clock round balances the shift mode. The last round
# also delays the clock of flops still short of setup (skew), judged on the extraction
# read before it as well as on its estimate, which read run 21's last miss 0.17 ns well.
ECO_ROUNDS ?= slow:func:clock slow:shift:clock slow:func:setup+hold fast:func:hold fast:shift:setup+hold slow:func:setup+skew
ECO_INPUT ?= 5_3_fillcell.odb
ECO_CORNERS = slow=slow_1p08V_125C fast=fast_1p32V_m40C typ=typ_1p20V_25C

# Sign-off reads its database from the repository's own results folder. A database of
# another work folder is copied there under a name of its own.
ECO_SIGNOFF_RESULTS = $(BRX_FLOW_ROOT)/build/flow/results/ihp-sg13g2/brx_chip/base
ECO_STAGE_PREFIX ?= x_eco_
ECO_STAGE = $(if $(filter $(abspath $(ECO_SIGNOFF_RESULTS)),$(abspath $(BRX_RESULTS))),,$(ECO_STAGE_PREFIX))$(basename $(ECO_INPUT))
ECO_TIMING = $(BRX_WORK)/eco_timing/$(basename $(ECO_INPUT))

.PHONY: eco-timing eco eco-rounds
eco-timing:
	@if [ "$(ECO_STAGE)" != "$(basename $(ECO_INPUT))" ]; then \
	  cp $(BRX_RESULTS)/$(ECO_INPUT) $(ECO_SIGNOFF_RESULTS)/$(ECO_STAGE).odb; fi
	cd $(BRX_FLOW_ROOT) && signoff run signoff/brx_chip.toml -j $(NUM_CORES) --only slack \
	  -D stage=$(ECO_STAGE) --out $(ECO_TIMING) || true
	@test -d $(ECO_TIMING)/parasitics || { echo "eco: FAIL: no parasitics in $(ECO_TIMING)"; exit 1; }

# A marker holds the hash of the routed database, the script and the rounds, so that the
# rounds are not run again on unchanged inputs.
ECO_MARKER = $(BRX_RESULTS)/5_4_eco.done
ECO_DIGEST = { cat $(BRX_RESULTS)/$(ECO_INPUT) $(addprefix $(BRX_FLOW_ROOT)/flow/tcl/,eco.tcl slew_repair.tcl clock_eco.tcl clock_balance.tcl divider.tcl router_abstracts.tcl) | sha256sum | cut -d' ' -f1; echo "$(ECO_ROUNDS) $(ECO_EXTRACT)"; }

eco:
	@if [ -f $(ECO_MARKER) ] && [ "$$($(ECO_DIGEST))" = "$$(cat $(ECO_MARKER))" ] && \
	    [ -f $(BRX_RESULTS)/5_4_eco_last.odb ]; then \
	  echo "eco: inputs unchanged, 5_4_eco_last.odb is the last ECO result"; \
	else \
	  $(MAKE) --no-print-directory -f $(BRX_FLOW_ROOT)/flow/flow.mk eco-rounds NUM_CORES=$(NUM_CORES) \
	    BRX_WORK=$(BRX_WORK) ECO_EXTRACT=$(ECO_EXTRACT) ECO_ROUNDS="$(ECO_ROUNDS)" \
	    ECO_INPUT=$(ECO_INPUT) ECO_STAGE_PREFIX=$(ECO_STAGE_PREFIX) && \
	  $(ECO_DIGEST) > $(ECO_MARKER); \
	fi

# ECO_EXTRACT = 1 skips the sign-off timing runs, and each round's input is extracted by
# the flow at nominal interconnect, in a session of its own, with a larger hold margin for
# the fast corner's minimum.
ECO_EXTRACT ?= 0
ECO_HOLD_MARGIN = $(if $(filter 1,$(ECO_EXTRACT)),0.1,0.05)

# Touched nets are timed on placement estimates until they are routed, which read 0.23 ns
# optimistic on a rerouted SRAM read path at the slow corner, so setup keeps a wider margin.
ECO_SETUP_MARGIN = 0.15

eco-rounds:
	set -e; input=$(ECO_INPUT); round=0; \
	for step in $(ECO_ROUNDS); do \
	  round=$$((round + 1)); corner=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; repair=$${rest#*:}; \
	  output=5_4_eco_$$round.odb; start=$$(date +%s); \
	  if [ "$(ECO_EXTRACT)" = 1 ]; then \
	    spef=$(BRX_RESULTS)/5_4_eco_$$round.spef; \
	    $(BRX_ORFS) run RUN_SCRIPT=$(BRX_FLOW_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${round}_extract \
	      CORNERS=$$corner BRX_ECO_MODE=$$mode BRX_ECO_REPAIR=extract BRX_ECO_INPUT=$$input \
	      BRX_ECO_SPEF=$$spef BRX_ROOT=$(BRX_FLOW_ROOT); \
	  else \
	    spef=$(BRX_WORK)/eco_timing/$${input%.odb}/parasitics/$$(echo "$(ECO_CORNERS)" | tr ' ' '\n' | sed -n "s/^$$corner=//p").spef; \
	    [ $$spef -nt $(BRX_RESULTS)/$$input ] || \
	      $(MAKE) --no-print-directory -f $(BRX_FLOW_ROOT)/flow/flow.mk eco-timing NUM_CORES=$(NUM_CORES) \
	        BRX_WORK=$(BRX_WORK) ECO_INPUT=$$input ECO_STAGE_PREFIX=$(ECO_STAGE_PREFIX); \
	  fi; \
	  test -f $$spef || { echo "eco: FAIL: $$spef is missing"; exit 1; }; \
	  $(BRX_ORFS) run RUN_SCRIPT=$(BRX_FLOW_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    CORNERS=$$corner BRX_ECO_MODE=$$mode BRX_ECO_REPAIR=$$repair BRX_ECO_INPUT=$$input \
	    BRX_ECO_OUTPUT=$$output BRX_ECO_SPEF=$$spef BRX_ROOT=$(BRX_FLOW_ROOT) \
	    BRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) BRX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN); \
	  test -f $(BRX_RESULTS)/$$output || { echo "eco: FAIL: round $$round wrote no $$output"; exit 1; }; \
	  echo "eco: round $$round ($$step) took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	  input=$$output; \
	done; \
	cp $(BRX_RESULTS)/$$input $(BRX_RESULTS)/5_4_eco_last.odb; \
	cp $(BRX_RESULTS)/$$input $(BRX_RESULTS)/5_route.odb; echo "eco: 5_route.odb is $$input"; \
	rm -f $(BRX_RESULTS)/6_* $(BRX_LOGS)/6_report.log*

# TRIM
# After the rounds, the trim (flow/tcl/eco_trim.tcl) mends on the sign-off extraction
# what no round looks at again: SRAM output loads and the clock window, at slow in func.
# A session reads the extraction of its own input, as a round does. The last session's
# result becomes 5_route.odb.
TRIM_INPUT = 5_4_eco_last.odb
TRIM_SESSIONS ?= slow:func
TRIM_MARKER = $(BRX_RESULTS)/5_5_trim.done
TRIM_DIGEST = { cat $(BRX_RESULTS)/$(TRIM_INPUT) $(addprefix $(BRX_FLOW_ROOT)/flow/tcl/,eco_trim.tcl clock_eco.tcl clock_balance.tcl divider.tcl setup.tcl router_abstracts.tcl) | sha256sum | cut -d' ' -f1; echo "$(TRIM_SESSIONS)"; }

.PHONY: eco-trim eco-trim-sessions
eco-trim:
	@if [ -f $(TRIM_MARKER) ] && [ "$$($(TRIM_DIGEST))" = "$$(cat $(TRIM_MARKER))" ] && \
	    cmp -s $(BRX_RESULTS)/5_route.odb $(BRX_RESULTS)/5_5_trim.odb; then \
	  echo "eco-trim: inputs unchanged, 5_route.odb is the trimmed ECO result"; \
	else \
	  $(MAKE) --no-print-directory -f $(BRX_FLOW_ROOT)/flow/flow.mk eco-trim-sessions NUM_CORES=$(NUM_CORES) \
	    BRX_WORK=$(BRX_WORK) TRIM_SESSIONS="$(TRIM_SESSIONS)" && \
	  $(TRIM_DIGEST) > $(TRIM_MARKER); \
	fi

eco-trim-sessions:
	set -e; test -f $(BRX_RESULTS)/$(TRIM_INPUT) || { echo "eco-trim: FAIL: no $(TRIM_INPUT)"; exit 1; }; \
	input=$(TRIM_INPUT); session=0; \
	for step in $(TRIM_SESSIONS); do \
	  session=$$((session + 1)); corner=$${step%%:*}; mode=$${step#*:}; \
	  output=5_5_trim_$$session.odb; start=$$(date +%s); \
	  spef=$(BRX_WORK)/eco_timing/$${input%.odb}/parasitics/$$(echo "$(ECO_CORNERS)" | tr ' ' '\n' | sed -n "s/^$$corner=//p").spef; \
	  [ $$spef -nt $(BRX_RESULTS)/$$input ] || \
	    $(MAKE) --no-print-directory -f $(BRX_FLOW_ROOT)/flow/flow.mk eco-timing NUM_CORES=$(NUM_CORES) \
	      BRX_WORK=$(BRX_WORK) ECO_INPUT=$$input; \
	  test -f $$spef || { echo "eco-trim: FAIL: $$spef is missing"; exit 1; }; \
	  $(BRX_ORFS) run RUN_SCRIPT=$(BRX_FLOW_ROOT)/flow/tcl/eco_trim.tcl RUN_LOG_NAME_STEM=5_5_trim_$$session \
	    CORNERS=$$corner BRX_TRIM_MODE=$$mode BRX_ECO_INPUT=$$input BRX_ECO_OUTPUT=$$output \
	    BRX_ECO_SPEF=$$spef BRX_ROOT=$(BRX_FLOW_ROOT); \
	  test -f $(BRX_RESULTS)/$$output || { echo "eco-trim: FAIL: session $$session wrote no $$output"; exit 1; }; \
	  echo "eco-trim: session $$session ($$step) took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	  input=$$output; \
	done; \
	cp $(BRX_RESULTS)/$$input $(BRX_RESULTS)/5_5_trim.odb; \
	cp $(BRX_RESULTS)/$$input $(BRX_RESULTS)/5_route.odb; echo "eco-trim: 5_route.odb is $$input"; \
	rm -f $(BRX_RESULTS)/6_* $(BRX_LOGS)/6_report.log*
