CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK = $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/brx_chip/base

.PHONY: checks checks-negative
checks: check-reset-x check-scan-shift check-clock-tree check-hold-share check-signal-layers check-pads check-bond-pads
checks-negative: capture-delay-window check-netlist-paths-negative check-reset-x-negative check-scan-shift-negative check-clock-tree-negative check-hold-share-negative check-signal-layers-negative check-pads-negative check-bond-pads-negative

# NETLIST PATHS
# The synthesized netlist must not depend on where the checkout lies: it names neither the
# checkout, nor a folder relative to the flow's, nor a file of the RTL. Source attributes
# from the installed Yosys's own mapping files name the same files in every checkout.
NETLIST_PATHS_FILE ?= $(CHECKS_RESULTS)/1_2_yosys.v
NETLIST_PATHS_NEGATIVE = $(CHECKS_WORK)/netlist_paths_negative

.PHONY: check-netlist-paths check-netlist-paths-negative
check-netlist-paths:
	@test -s $(NETLIST_PATHS_FILE) || { echo "check-netlist-paths: FAIL: $(NETLIST_PATHS_FILE) is missing or empty"; exit 1; }
	@mkdir -p $(CHECKS_WORK)
	@printf '%s\n' '$(CHECKS_ROOT)' '"../' $(addsuffix :,$(notdir $(wildcard $(CHECKS_ROOT)/rtl/*.sv))) \
	  > $(CHECKS_WORK)/netlist_paths.txt
	@if grep -n -m 3 -F -f $(CHECKS_WORK)/netlist_paths.txt $(NETLIST_PATHS_FILE); then \
	  echo "check-netlist-paths: FAIL: $(NETLIST_PATHS_FILE) names the checkout or its files"; exit 1; fi
	@echo "check-netlist-paths: PASS ($(NETLIST_PATHS_FILE) names neither the checkout nor its files)"

# A netlist with one source attribute that names an RTL file of the checkout must fail.
check-netlist-paths-negative:
	@mkdir -p $(NETLIST_PATHS_NEGATIVE)
	@printf 'module brx_chip (clk_core);\n  (* src = "%s/rtl/brx_chip.sv:2.8" *)\n  input clk_core;\nendmodule\n' \
	  '$(CHECKS_ROOT)' > $(NETLIST_PATHS_NEGATIVE)/netlist.v
	@if $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-netlist-paths \
	    NETLIST_PATHS_FILE=$(NETLIST_PATHS_NEGATIVE)/netlist.v > $(NETLIST_PATHS_NEGATIVE)/check.log 2>&1; then \
	  echo "check-netlist-paths-negative: FAIL: a netlist with the checkout's path passed"; exit 1; fi
	@grep -q 'check-netlist-paths: FAIL: .* names the checkout or its files' $(NETLIST_PATHS_NEGATIVE)/check.log || \
	  { cat $(NETLIST_PATHS_NEGATIVE)/check.log; echo "check-netlist-paths-negative: FAIL: the check failed for another reason"; exit 1; }
	@echo "check-netlist-paths-negative: PASS (a source attribute with the checkout's path fails the check)"

# RESET SIMULATION
# RESET_X_REPLACE names files that stand in for the RTL files of the same names.
RESET_X_NETLISTS ?= $(wildcard $(CHECKS_RESULTS)/1_2_yosys.v $(CHECKS_RESULTS)/6_final.v)
RESET_X_REPLACE ?=
RESET_X_ARGS = $(foreach file,$(RESET_X_REPLACE),--replace $(abspath $(file)))
RESET_X_NEGATIVE = $(CHECKS_WORK)/reset_x_negative

.PHONY: check-reset-x check-reset-x-negative
check-reset-x:
	$(CHECKS_ROOT)/scripts/reset_xsim.sh $(RESET_X_ARGS)
	$(foreach netlist,$(RESET_X_NETLISTS),$(CHECKS_ROOT)/scripts/reset_xsim.sh --netlist $(netlist) &&) true

# The divider's toggle flop loses its reset, so sb_clk must stay unknown.
check-reset-x-negative:
	@mkdir -p $(RESET_X_NEGATIVE)
	@sed 's/half_toggle <= 1.b0;/half_toggle <= half_toggle;/' $(CHECKS_ROOT)/rtl/brx_clk_rst.sv > $(RESET_X_NEGATIVE)/brx_clk_rst.sv
	@if cmp -s $(CHECKS_ROOT)/rtl/brx_clk_rst.sv $(RESET_X_NEGATIVE)/brx_clk_rst.sv; then \
	  echo "check-reset-x-negative: FAIL: the reset of half_toggle is not in rtl/brx_clk_rst.sv"; exit 1; fi
	@if $(CHECKS_ROOT)/scripts/reset_xsim.sh $(RESET_X_ARGS) --replace $(RESET_X_NEGATIVE)/brx_clk_rst.sv \
	    --work $(RESET_X_NEGATIVE)/run > $(RESET_X_NEGATIVE)/run.log 2>&1; then \
	  echo "check-reset-x-negative: FAIL: the check passed with half_toggle unreset"; exit 1; fi
	@if ! grep -q '^unknown sb_clk' $(RESET_X_NEGATIVE)/run.log; then \
	  cat $(RESET_X_NEGATIVE)/run.log; \
	  echo "check-reset-x-negative: FAIL: the check failed without finding sb_clk unknown"; exit 1; fi
	@echo "check-reset-x-negative: PASS (an unreset divider leaves sb_clk unknown and the check fails)"

# SCAN SHIFT SIMULATION
# SCAN_ODB, when given, is written out as the netlist to shift through.
SCAN_ODB ?=
ifneq ($(SCAN_ODB),)
SCAN_NETLIST = $(CHECKS_WORK)/scan_shift/$(basename $(notdir $(SCAN_ODB))).v
$(SCAN_NETLIST): $(SCAN_ODB)
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	openroad -exit -no_init $@.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
else
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
endif
SCAN_NEGATIVE = $(CHECKS_WORK)/scan_shift_negative

.PHONY: check-scan-shift check-scan-shift-negative
check-scan-shift: $(if $(SCAN_ODB),$(SCAN_NETLIST))
	python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --work $(CHECKS_WORK)/scan_shift

# The middle flop of chain 1 has its scan input tied to 0, and in a second copy its scan enable.
check-scan-shift-negative: $(if $(SCAN_ODB),$(SCAN_NETLIST))
	@mkdir -p $(SCAN_NEGATIVE)
	@if python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --cut-chain 1 \
	    --work $(SCAN_NEGATIVE)/scd > $(SCAN_NEGATIVE)/scd.log 2>&1; then \
	  echo "check-scan-shift-negative: FAIL: the check passed with chain 1 cut"; exit 1; fi
	@if ! grep -q 'SCD of .* tied to 0' $(SCAN_NEGATIVE)/scd.log || ! grep -q 'on no chain' $(SCAN_NEGATIVE)/scd.log; then \
	  cat $(SCAN_NEGATIVE)/scd.log; \
	  echo "check-scan-shift-negative: FAIL: the check failed without finding the cut chain"; exit 1; fi
	@if python3 $(CHECKS_ROOT)/scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --cut-enable 1 \
	    --work $(SCAN_NEGATIVE)/sce > $(SCAN_NEGATIVE)/sce.log 2>&1; then \
	  echo "check-scan-shift-negative: FAIL: the check passed with a scan enable of chain 1 tied low"; exit 1; fi
	@if ! grep -q '^mismatch on chain 1' $(SCAN_NEGATIVE)/sce.log; then \
	  cat $(SCAN_NEGATIVE)/sce.log; \
	  echo "check-scan-shift-negative: FAIL: the simulation failed without a mismatch on chain 1"; exit 1; fi
	@echo "check-scan-shift-negative: PASS (a cut scan input fails the trace, a scan enable tied low fails the shift)"

# CLOCK TREE
CLOCK_TREE_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CLOCK_TREE_SPEF_DIR ?= $(CHECKS_ROOT)/build/signoff/brx_chip/parasitics
CLOCK_TREE_NEGATIVE = $(CHECKS_WORK)/clock_tree_negative

.PHONY: check-clock-tree check-clock-tree-negative
check-clock-tree:
	CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_SPEF_DIR) \
	  openroad -exit -no_init $(CHECKS_ROOT)/scripts/clock_tree_report.tcl

# Four flops on the pad's net with no buffer between must be refused, and the capture delay
# case, whose tree is built, must fail on insertion and skew limits set below its own.
check-clock-tree-negative:
	@mkdir -p $(CLOCK_TREE_NEGATIVE)
	@if CLOCK_TREE_DEF=$(CHECKS_ROOT)/tests/fixtures/clock_tree_unbuilt.def \
	    CLOCK_TREE_SDC_FUNC=$(CHECKS_ROOT)/tests/fixtures/clock_tree_unbuilt.sdc \
	    CLOCK_TREE_SDC_SHIFT=$(CHECKS_ROOT)/tests/fixtures/clock_tree_unbuilt.sdc \
	    CLOCK_TREE_WORK=$(CLOCK_TREE_NEGATIVE) CLOCK_TREE_REPORT=$(CLOCK_TREE_NEGATIVE)/clock_tree.rpt \
	    openroad -exit -no_init $(CHECKS_ROOT)/scripts/clock_tree_report.tcl > $(CLOCK_TREE_NEGATIVE)/run.log 2>&1; then \
	  echo "check-clock-tree-negative: FAIL: the report accepted a design without a clock tree"; exit 1; fi
	@if [ $$(grep -c 'FAIL: no clock tree' $(CLOCK_TREE_NEGATIVE)/run.log) -ne 6 ]; then \
	  cat $(CLOCK_TREE_NEGATIVE)/run.log; \
	  echo "check-clock-tree-negative: FAIL: not every session refused the missing tree"; exit 1; fi
	@if CLOCK_TREE_DEF=$(CHECKS_ROOT)/tests/cases/capture_delay/case.def \
	    CLOCK_TREE_SDC_FUNC=$(CHECKS_ROOT)/tests/cases/capture_delay/case.sdc \
	    CLOCK_TREE_SDC_SHIFT=$(CHECKS_ROOT)/tests/cases/capture_delay/case.sdc \
	    CLOCK_TREE_PARASITICS=placement CLOCK_TREE_MAX_INSERTION_NS=0.5 CLOCK_TREE_MAX_SKEW_NS=0.4 \
	    CLOCK_TREE_WORK=$(CLOCK_TREE_NEGATIVE)/miss CLOCK_TREE_REPORT=$(CLOCK_TREE_NEGATIVE)/miss.rpt \
	    openroad -exit -no_init $(CHECKS_ROOT)/scripts/clock_tree_report.tcl > $(CLOCK_TREE_NEGATIVE)/miss.log 2>&1; then \
	  echo "check-clock-tree-negative: FAIL: the report accepted a tree over its limits"; exit 1; fi
	@grep -q '^clock-tree: slow_func: insertion 0.6[0-9]* ns at half_reg/CLK, over 0.5 ns' $(CLOCK_TREE_NEGATIVE)/miss.log && \
	  grep -q '^clock-tree: slow_shift: skew 0.5[0-9]* ns, over 0.4 ns' $(CLOCK_TREE_NEGATIVE)/miss.log || \
	  { cat $(CLOCK_TREE_NEGATIVE)/miss.log; echo "check-clock-tree-negative: FAIL: the tree over its limits failed for another reason"; exit 1; }
	@echo "check-clock-tree-negative: PASS (every corner and mode refuses a design without a clock tree, and a built tree over the insertion and skew limits fails)"

# CAPTURE DELAY
# The ECO's capture delay is driven on a small placed case whose flop is short of setup
# with its clock pin at the insertion limit, and then at the end of the skew window. It must
# add no buf_2 either time and leave the flop to the data path repair, which must then
# meet the target.
CAPTURE_DELAY_WORK = $(CHECKS_WORK)/capture_delay

.PHONY: capture-delay-window
capture-delay-window:
	@mkdir -p $(CAPTURE_DELAY_WORK)
	@if ! openroad -exit -no_init $(CHECKS_ROOT)/scripts/capture_delay_case.tcl > $(CAPTURE_DELAY_WORK)/run.log 2>&1; then \
	  grep '^capture-delay:\|^Capture delay\|^Data path' $(CAPTURE_DELAY_WORK)/run.log; \
	  echo "capture-delay-window: FAIL (log in $(CAPTURE_DELAY_WORK)/run.log)"; exit 1; fi
	@grep -q '^capture-delay: PASS' $(CAPTURE_DELAY_WORK)/run.log || \
	  { cat $(CAPTURE_DELAY_WORK)/run.log; echo "capture-delay-window: FAIL: no verdict"; exit 1; }
	@grep '^capture-delay: PASS' $(CAPTURE_DELAY_WORK)/run.log

# HOLD BUFFERS
HOLD_SHARE_ODB ?= $(CHECKS_RESULTS)/6_final.odb
HOLD_SHARE_NEGATIVE = $(CHECKS_WORK)/hold_share_negative

.PHONY: check-hold-share check-hold-share-negative
check-hold-share:
	HOLD_SHARE_ODB=$(HOLD_SHARE_ODB) openroad -exit -no_init $(CHECKS_ROOT)/scripts/hold_buffer_share.tcl

# Four hold<N> buffers and one delay cell under another name take 18% of the cell area.
check-hold-share-negative:
	@mkdir -p $(HOLD_SHARE_NEGATIVE)
	@if HOLD_SHARE_DEF=$(CHECKS_ROOT)/tests/fixtures/hold_share_over.def \
	    openroad -exit -no_init $(CHECKS_ROOT)/scripts/hold_buffer_share.tcl > $(HOLD_SHARE_NEGATIVE)/run.log 2>&1; then \
	  echo "check-hold-share-negative: FAIL: the check passed 18% of hold buffers"; exit 1; fi
	@if ! grep -q 'FAIL: hold buffers take 18.2' $(HOLD_SHARE_NEGATIVE)/run.log; then \
	  cat $(HOLD_SHARE_NEGATIVE)/run.log; \
	  echo "check-hold-share-negative: FAIL: the check failed for another reason"; exit 1; fi
	@head -n 20 $(CHECKS_ROOT)/tests/fixtures/hold_share_over.def > $(HOLD_SHARE_NEGATIVE)/truncated.def
	@if HOLD_SHARE_DEF=$(HOLD_SHARE_NEGATIVE)/truncated.def \
	    openroad -exit -no_init $(CHECKS_ROOT)/scripts/hold_buffer_share.tcl > $(HOLD_SHARE_NEGATIVE)/truncated.log 2>&1 \
	    || ! grep -q 'cannot be read' $(HOLD_SHARE_NEGATIVE)/truncated.log; then \
	  cat $(HOLD_SHARE_NEGATIVE)/truncated.log; \
	  echo "check-hold-share-negative: FAIL: a truncated DEF was not refused"; exit 1; fi
	@echo "check-hold-share-negative: PASS (18% of hold buffers and a truncated DEF both fail)"

# SIGNAL LAYERS
# The routed wires and vias of every signal and clock net stay at or below Metal5. The
# ports of a padded chip sit on the bond pads' TopMetal2, which this leaves out.
SIGNAL_LAYERS_DEF ?= $(CHECKS_RESULTS)/6_final.def
SIGNAL_LAYERS_NEGATIVE = $(CHECKS_WORK)/signal_layers_negative

.PHONY: check-signal-layers check-signal-layers-negative
check-signal-layers:
	python3 $(CHECKS_ROOT)/scripts/check_signal_layers.py $(SIGNAL_LAYERS_DEF) --top-layer Metal5

# The first Metal3 segment of the routed nets is moved to TopMetal1.
check-signal-layers-negative:
	@mkdir -p $(SIGNAL_LAYERS_NEGATIVE)
	@awk '/^NETS/{f=1} f&&/\+ ROUTED Metal3/&&!d{sub(/\+ ROUTED Metal3/,"+ ROUTED TopMetal1"); d=1} {print}' \
	  $(SIGNAL_LAYERS_DEF) > $(SIGNAL_LAYERS_NEGATIVE)/moved.def
	@if python3 $(CHECKS_ROOT)/scripts/check_signal_layers.py $(SIGNAL_LAYERS_NEGATIVE)/moved.def \
	    > $(SIGNAL_LAYERS_NEGATIVE)/run.log 2>&1; then \
	  echo "check-signal-layers-negative: FAIL: a TopMetal1 segment passed"; exit 1; fi
	@grep -q 'nets routed above Metal5' $(SIGNAL_LAYERS_NEGATIVE)/run.log || \
	  { cat $(SIGNAL_LAYERS_NEGATIVE)/run.log; echo "check-signal-layers-negative: FAIL: failed for another reason"; exit 1; }
	@echo "check-signal-layers-negative: PASS (a signal segment moved to TopMetal1 fails the check)"

# PAD LIST AND BOND DIAGRAM
# The list and the picture are committed in doc/. The check holds the list to the database
# and the bond rules, and redraws the picture from the list to show that it is current.
PADS_ODB ?= $(CHECKS_RESULTS)/6_final.odb
PADS_LIST ?= $(CHECKS_ROOT)/doc/pad_list.csv
PADS_DIAGRAM ?= $(CHECKS_ROOT)/doc/bond_diagram.png
PADS_WORK = $(CHECKS_WORK)/pads
PADS_CHECK = openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/check_pads.py $(PADS_ODB)

.PHONY: pads check-pads check-pads-negative
pads:
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/pad_list.py $(PADS_ODB) --out $(PADS_LIST)
	python3 $(CHECKS_ROOT)/scripts/bond_diagram.py $(PADS_LIST) --out $(PADS_DIAGRAM)

check-pads: check-pads-negative
	$(PADS_CHECK) $(PADS_LIST)
	@mkdir -p $(PADS_WORK)
	python3 $(CHECKS_ROOT)/scripts/bond_diagram.py $(PADS_LIST) --out $(PADS_WORK)/bond_diagram.png
	@cmp -s $(PADS_WORK)/bond_diagram.png $(PADS_DIAGRAM) || \
	  { echo "check-pads: FAIL: $(PADS_DIAGRAM) is not the drawing of $(PADS_LIST) (make pads)"; exit 1; }
	@echo "check-pads: PASS (the picture is the drawing of the list)"

# Two leads swapped, a wire moved across two others and a pad moved 2 um must each fail,
# and for that reason alone.
PADS_CASES = $(CHECKS_ROOT)/tests/cases/pads

check-pads-negative:
	@mkdir -p $(PADS_WORK)
	@for name in lead_swap crossing pad_moved; do \
	  if $(PADS_CHECK) $(PADS_CASES)/$$name.csv > $(PADS_WORK)/$$name.log 2>&1; then \
	    echo "check-pads-negative: FAIL: $$name.csv passed the check"; exit 1; fi; \
	done
	@grep -q '^FAIL  lead order: u_pad_smp_data_3 on 4, rule 3' $(PADS_WORK)/lead_swap.log && \
	  grep -q '^FAIL  wire crossings: u_pad_smp_data_4 (lead 3) crosses u_pad_smp_data_3 (lead 4)$$' $(PADS_WORK)/lead_swap.log && \
	  grep -q 'failed items: 2$$' $(PADS_WORK)/lead_swap.log || \
	  { cat $(PADS_WORK)/lead_swap.log; echo "check-pads-negative: FAIL: lead_swap.csv failed for another reason"; exit 1; }
	@grep -q '^FAIL  lead order: u_pad_scan_en on 25, rule 22$$' $(PADS_WORK)/crossing.log && \
	  grep -q '^FAIL  wire crossings: u_pad_vdd_s (lead 23) crosses u_pad_scan_en (lead 25); u_pad_clk_core (lead 24) crosses u_pad_scan_en (lead 25)$$' $(PADS_WORK)/crossing.log && \
	  grep -q 'failed items: 2$$' $(PADS_WORK)/crossing.log || \
	  { cat $(PADS_WORK)/crossing.log; echo "check-pads-negative: FAIL: crossing.csv failed for another reason"; exit 1; }
	@grep -q '^FAIL  pad u_pad_smp_clk: centre (230.0, 1554.0), database (230.0, 1552.0)' $(PADS_WORK)/pad_moved.log && \
	  grep -q 'failed items: 1$$' $(PADS_WORK)/pad_moved.log || \
	  { cat $(PADS_WORK)/pad_moved.log; echo "check-pads-negative: FAIL: pad_moved.csv failed for another reason"; exit 1; }
	@echo "check-pads-negative: PASS (swapped leads, a crossing wire and a moved pad each fail the check)"

# BOND PADS AND SLEW
# The bond pad pins on the output pads' outside nets carry the pads' slew into the board's
# 10 pF, which sign-off does not take under [[timing.macro_pin]]. This holds them to the
# listed pads, to the pads' own slew and to the board limit. It also fails any other pin
# over its slew limit, so that it stands in for sign-off's whole slew item, at every corner
# in both modes.
BOND_PAD_ODB ?= $(CHECKS_RESULTS)/6_final.odb
BOND_PAD_SPEF_DIR ?= $(CHECKS_ROOT)/build/signoff/brx_chip/parasitics
BOND_PAD_TOML ?= $(CHECKS_ROOT)/signoff/brx_chip.toml
BOND_PAD_CORNERS ?= slow typ fast
BOND_PAD_NEGATIVE_CORNER ?= typ
BOND_PAD_NEGATIVE = $(CHECKS_WORK)/bond_pads_negative
BOND_PAD_PARASITICS ?= spef
BOND_PAD_RUN = BOND_PAD_ODB=$(BOND_PAD_ODB) BOND_PAD_SPEF_DIR=$(BOND_PAD_SPEF_DIR) BOND_PAD_PARASITICS=$(BOND_PAD_PARASITICS) \
  openroad -exit -no_init $(CHECKS_ROOT)/scripts/check_bond_pads.tcl

.PHONY: check-bond-pads check-bond-pads-negative
check-bond-pads:
	BOND_PAD_TOML=$(BOND_PAD_TOML) BOND_PAD_CORNERS="$(BOND_PAD_CORNERS)" $(BOND_PAD_RUN)

# A 1 ns board limit, the settings without u_pad_irq/pad, and a 0.01 ns limit on the
# half-rate clock's pins in the core must each fail at one corner.
check-bond-pads-negative:
	@mkdir -p $(BOND_PAD_NEGATIVE)
	@if BOND_PAD_SLEW_LIMIT_NS=1.0 BOND_PAD_TOML=$(BOND_PAD_TOML) BOND_PAD_CORNERS=$(BOND_PAD_NEGATIVE_CORNER) \
	    BOND_PAD_WORK=$(BOND_PAD_NEGATIVE)/limit $(BOND_PAD_RUN) > $(BOND_PAD_NEGATIVE)/limit.log 2>&1; then \
	  echo "check-bond-pads-negative: FAIL: the check passed with a 1.0 ns board limit"; exit 1; fi
	@grep -q 'bond-pads: FAIL: .*over the board limit of 1.0 ns' $(BOND_PAD_NEGATIVE)/limit.log || \
	  { cat $(BOND_PAD_NEGATIVE)/limit.log; echo "check-bond-pads-negative: FAIL: the 1.0 ns limit failed for another reason"; exit 1; }
	@sed '/"u_pad_irq\/pad"/d' $(BOND_PAD_TOML) > $(BOND_PAD_NEGATIVE)/unlisted.toml
	@if cmp -s $(BOND_PAD_TOML) $(BOND_PAD_NEGATIVE)/unlisted.toml; then \
	  echo "check-bond-pads-negative: FAIL: u_pad_irq/pad is not listed in $(BOND_PAD_TOML)"; exit 1; fi
	@if BOND_PAD_TOML=$(BOND_PAD_NEGATIVE)/unlisted.toml BOND_PAD_CORNERS=$(BOND_PAD_NEGATIVE_CORNER) \
	    BOND_PAD_WORK=$(BOND_PAD_NEGATIVE)/unlisted $(BOND_PAD_RUN) > $(BOND_PAD_NEGATIVE)/unlisted.log 2>&1; then \
	  echo "check-bond-pads-negative: FAIL: the check passed with u_pad_irq/pad unlisted"; exit 1; fi
	@grep -q 'bond-pads: FAIL: .* IO_BOND_u_pad_irq: .*u_pad_irq/pad is not under' $(BOND_PAD_NEGATIVE)/unlisted.log || \
	  { cat $(BOND_PAD_NEGATIVE)/unlisted.log; echo "check-bond-pads-negative: FAIL: the unlisted pad failed for another reason"; exit 1; }
	@{ cat $(CHECKS_ROOT)/constraints/brx_chip_func.sdc; echo 'set_max_transition 0.01 [get_clocks clk_half]'; } \
	  > $(BOND_PAD_NEGATIVE)/core_pin.sdc
	@if BOND_PAD_SDC_FUNC=$(BOND_PAD_NEGATIVE)/core_pin.sdc BOND_PAD_MODES=func BOND_PAD_TOML=$(BOND_PAD_TOML) \
	    BOND_PAD_CORNERS=$(BOND_PAD_NEGATIVE_CORNER) BOND_PAD_WORK=$(BOND_PAD_NEGATIVE)/core_pin $(BOND_PAD_RUN) \
	    > $(BOND_PAD_NEGATIVE)/core_pin.log 2>&1; then \
	  echo "check-bond-pads-negative: FAIL: the check passed with a core pin over its limit"; exit 1; fi
	@grep -q 'bond-pads: FAIL: .* func u_core/[^ ]*: slew [0-9.]* ns over its limit of 0.010 ns, not on the board net of an output pad' \
	  $(BOND_PAD_NEGATIVE)/core_pin.log || \
	  { cat $(BOND_PAD_NEGATIVE)/core_pin.log; echo "check-bond-pads-negative: FAIL: the core pin failed for another reason"; exit 1; }
	@echo "check-bond-pads-negative: PASS (a 1.0 ns board limit, an unlisted u_pad_irq/pad and a core pin over its limit each fail the check)"
