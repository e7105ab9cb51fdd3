NUM_CORES ?= 4
SIGNOFF_CONFIG = signoff/brx_chip.toml

.PHONY: all ci cases model-test bench bench-negative check-bench early check-floorplan signoff clean-signoff

all: place

include flow/flow.mk
include flow/gds.mk
-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/results.mk

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model

# TESTBENCH
bench:
	tb/run.sh

bench-negative:
	tb/run.sh negative

check-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(BRX_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test check-bench gpl check-netlist-paths early check-floorplan

# FULL SIGN-OFF
# From a clean checkout: the flow to the finished GDS, the sign-off command, and then the
# project's own checks on the parasitics that it extracted. Every step runs, and the
# target fails if any of them failed. The timing ECO runs between routing and the final
# stage. The sign-off command records the run's figures in runs/signoff.csv, which is
# committed with the run's record, so the record item is not judged in this run.
signoff:
	@echo "signoff: route from $$(date -u +%H:%M:%S)"
	$(MAKE) route
	@echo "signoff: eco from $$(date -u +%H:%M:%S)"
	$(MAKE) eco
	@echo "signoff: eco-trim from $$(date -u +%H:%M:%S)"
	$(MAKE) eco-trim
	@echo "signoff: final from $$(date -u +%H:%M:%S)"
	$(MAKE) final
	@echo "signoff: gds-final from $$(date -u +%H:%M:%S)"
	$(MAKE) gds-final GDS_THREADS=$(NUM_CORES)
	@echo "signoff: sign-off command from $$(date -u +%H:%M:%S)"
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record --out build/signoff/brx_chip; signoff_status=$$?; \
	echo "signoff: project checks from $$(date -u +%H:%M:%S)"; \
	$(MAKE) -k checks check-floorplan CHECK_FLOORPLAN_ODB=$(BRX_RESULTS)/6_final.odb; checks_status=$$?; \
	echo "signoff: sign-off command exit $$signoff_status, project checks exit $$checks_status"; \
	test $$signoff_status -eq 0 -a $$checks_status -eq 0
