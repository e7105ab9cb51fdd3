RESULTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESULTS_WORK = $(RESULTS_ROOT)/build/results
RESULTS_SIGNOFF ?= $(RESULTS_ROOT)/build/signoff/brx_chip
RESULTS_ODB ?= $(RESULTS_ROOT)/build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb
RESULTS_SPEF_DIR ?= $(RESULTS_SIGNOFF)/parasitics
RESULTS_RUN ?= the release run
RESULTS_COMMIT ?= $(shell git -C $(RESULTS_ROOT) rev-parse --short HEAD)
RESULTS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: results

# RESULTS DOCUMENT
# doc/results.rst and its IR picture are regenerated from the sign-off output of one run,
# with the clock tree report, the tree's structure and the hold-buffer share measured on
# the database and extraction that sign-off read. The clock tree report and the hold-buffer
# check fail when a target is missed, so only a missing report or figure stops the target.
results: $(RESULTS_WORK)/clock_tree.rpt $(RESULTS_WORK)/clock_structure.tsv $(RESULTS_WORK)/hold_share.log
	python3 $(RESULTS_ROOT)/scripts/results_doc.py --signoff $(RESULTS_SIGNOFF) \
	  --record $(RESULTS_ROOT)/runs/signoff.csv --clock-report $(RESULTS_WORK)/clock_tree.rpt \
	  --clock-structure $(RESULTS_WORK)/clock_structure.tsv --hold-share $(RESULTS_WORK)/hold_share.log \
	  --odb $(RESULTS_ODB) --spef-dir $(RESULTS_SPEF_DIR) \
	  --root $(RESULTS_ROOT) --kit $(PDK_ROOT) --run "$(RESULTS_RUN)" --commit "$(RESULTS_COMMIT)" \
	  --out $(RESULTS_ROOT)/doc/results.rst --picture $(RESULTS_ROOT)/doc/results_ir.png

$(RESULTS_WORK)/clock_tree.rpt: $(RESULTS_ODB) $(foreach corner,$(RESULTS_CORNERS),$(RESULTS_SPEF_DIR)/$(corner).spef)
	@mkdir -p $(RESULTS_WORK)
	rm -f $@
	-CLOCK_TREE_ODB=$(RESULTS_ODB) CLOCK_TREE_SPEF_DIR=$(RESULTS_SPEF_DIR) CLOCK_TREE_WORK=$(RESULTS_WORK)/clock_tree \
	  CLOCK_TREE_REPORT=$@ openroad -exit -no_init $(RESULTS_ROOT)/scripts/clock_tree_report.tcl > $(RESULTS_WORK)/clock_tree.log 2>&1
	@test -s $@ || { tail -n 20 $(RESULTS_WORK)/clock_tree.log; echo "results: FAIL: the clock tree report wrote no $@"; exit 1; }

$(RESULTS_WORK)/clock_structure.tsv: $(RESULTS_ODB)
	@mkdir -p $(RESULTS_WORK)
	CLOCK_STRUCTURE_ODB=$(RESULTS_ODB) CLOCK_STRUCTURE_OUT=$@ \
	  openroad -exit -no_init $(RESULTS_ROOT)/scripts/clock_tree_structure.tcl > $(RESULTS_WORK)/clock_structure.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(RESULTS_WORK)/clock_structure.log; exit 1; }

$(RESULTS_WORK)/hold_share.log: $(RESULTS_ODB)
	@mkdir -p $(RESULTS_WORK)
	-HOLD_SHARE_ODB=$(RESULTS_ODB) openroad -exit -no_init $(RESULTS_ROOT)/scripts/hold_buffer_share.tcl > $@.new 2>&1
	@grep -q 'hold-buffer share' $@.new || { tail -n 20 $@.new; echo "results: FAIL: no hold-buffer share in $@.new"; exit 1; }
	mv $@.new $@

# NEGATIVE TEST
# Another file in place of the database must be refused, since the document would then name a
# run whose database the project's measurements did not read.
.PHONY: results-negative
results-negative: $(RESULTS_WORK)/clock_tree.rpt $(RESULTS_WORK)/clock_structure.tsv $(RESULTS_WORK)/hold_share.log
	@mkdir -p $(RESULTS_WORK)/negative
	@if python3 $(RESULTS_ROOT)/scripts/results_doc.py --signoff $(RESULTS_SIGNOFF) \
	    --record $(RESULTS_ROOT)/runs/signoff.csv --clock-report $(RESULTS_WORK)/clock_tree.rpt \
	    --clock-structure $(RESULTS_WORK)/clock_structure.tsv --hold-share $(RESULTS_WORK)/hold_share.log \
	    --odb $(RESULTS_ROOT)/runs/signoff.csv --spef-dir $(RESULTS_SPEF_DIR) \
	    --root $(RESULTS_ROOT) --kit $(PDK_ROOT) --run negative --commit none \
	    --out $(RESULTS_WORK)/negative/results.rst --picture $(RESULTS_WORK)/negative/results_ir.png \
	    > $(RESULTS_WORK)/negative/run.log 2>&1; then \
	  echo "results-negative: FAIL: a file that is not the database was accepted"; exit 1; fi
	@grep -q 'is not the database that sign-off read' $(RESULTS_WORK)/negative/run.log || \
	  { cat $(RESULTS_WORK)/negative/run.log; echo "results-negative: FAIL: refused for another reason"; exit 1; }
	@echo "results-negative: PASS (a file that is not sign-off's database is refused)"
