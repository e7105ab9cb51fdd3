NUM_CORES ?= 4
SIGNOFF_CONFIG = signoff/brx_chip.toml

.PHONY: all ci cases model-test bench check-bench early check-floorplan signoff clean-signoff

all: place

include flow/flow.mk
-include scripts/checks.mk

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model

# TESTBENCH
bench:
	tb/run.sh

check-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(BRX_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# CONTINUOUS INTEGRATION
ci: model-test check-bench gpl early check-floorplan

# FULL SIGN-OFF
signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/brx_chip
