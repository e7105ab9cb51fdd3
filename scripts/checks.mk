CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK = $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/brx_chip/base

.PHONY: checks checks-negative
checks: check-reset-x
checks-negative: check-reset-x-negative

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
