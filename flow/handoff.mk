HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_ODB ?= $(HANDOFF_ROOT)/build/flow/results/ihp-sg13g2/brx_chip/base/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_ROOT)/build/gds/brx_chip.gds
HANDOFF_SPEF_DIR ?= $(HANDOFF_ROOT)/build/signoff/brx_chip/parasitics
HANDOFF_SDC_FUNC = $(HANDOFF_ROOT)/constraints/brx_chip_func.sdc
HANDOFF_SDC_SHIFT = $(HANDOFF_ROOT)/constraints/brx_chip_shift.sdc
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_THREADS ?= 2
HANDOFF_NEGATIVE = $(HANDOFF_ROOT)/build/handoff_negative

HANDOFF_INPUTS = $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef)
HANDOFF_VIEWS = brx_chip.gds brx_chip.lef brx_chip.v brx_chip_phys.v \
  brx_chip_func.sdc brx_chip_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),brx_chip_$(corner).spef brx_chip_$(corner).lib)

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
  HANDOFF_GDS=$(abspath $(HANDOFF_GDS)) HANDOFF_SPEF_DIR=$(abspath $(HANDOFF_SPEF_DIR)) \
  HANDOFF_SDC_FUNC=$(HANDOFF_SDC_FUNC) HANDOFF_SDC_SHIFT=$(HANDOFF_SDC_SHIFT) \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)"
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)

# Runs an OpenROAD script into a log of the work folder, and shows the log's end if it fails.
# $(1) step name, $(2) script, $(3) extra environment
define handoff_openroad
$(HANDOFF_ENV) $(3) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/$(2) > $(HANDOFF_DIR)/work/$(1).log 2>&1 || \
  { tail -n 20 $(HANDOFF_DIR)/work/$(1).log; echo "handoff: FAIL: $(1), see $(HANDOFF_DIR)/work/$(1).log"; exit 1; }
endef

.PHONY: handoff handoff-inputs handoff-views handoff-check handoff-negative

# HAND-OFF
# Every view is rebuilt from the inputs named, since an input given by another path can
# be older than the view that an earlier input left behind.
handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-views
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check
	cd $(HANDOFF_DIR) && { \
	  echo "# make handoff, commit $$(git -C $(HANDOFF_ROOT) rev-parse HEAD)$$(test -z "$$(git -C $(HANDOFF_ROOT) status --porcelain --untracked-files=no)" || echo -dirty)"; \
	  echo "# database $(abspath $(HANDOFF_ODB)) sha256 $$(sha256sum < $(HANDOFF_ODB) | cut -d' ' -f1)"; \
	  echo "# sha256, bytes, file"; \
	  for view in $(HANDOFF_VIEWS); do echo "$$(sha256sum < $$view | cut -d' ' -f1) $$(stat -c %s $$view) $$view"; done; \
	} > MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

handoff-inputs:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$input ]; then echo "handoff: FAIL: input $$input is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: the views need a finished layout and its extracted parasitics (make signoff)"; fi; \
	exit $$missing

# The OpenROAD sessions run one at a time, to stay within HANDOFF_THREADS under make -j.
.NOTPARALLEL: handoff-views
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

handoff-check:
	@mkdir -p $(HANDOFF_DIR)/work
	@$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_check.tcl > $(HANDOFF_DIR)/work/check.log 2>&1; \
	  status=$$?; grep '^handoff:' $(HANDOFF_DIR)/work/check.log; \
	  if [ $$status -ne 0 ] && ! grep -q '^handoff: FAIL' $(HANDOFF_DIR)/work/check.log; then \
	    tail -n 20 $(HANDOFF_DIR)/work/check.log; echo "handoff: FAIL: the check stopped, see $(HANDOFF_DIR)/work/check.log"; fi; \
	  exit $$status

# COPIES
$(HANDOFF_DIR)/brx_chip.gds:
	cp $(HANDOFF_GDS) $@

$(HANDOFF_DIR)/brx_chip_%.sdc:
	cp $(HANDOFF_ROOT)/constraints/brx_chip_$*.sdc $@

$(HANDOFF_DIR)/brx_chip_%.spef:
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/brx_chip.lef $(HANDOFF_DIR)/brx_chip.v $(HANDOFF_DIR)/brx_chip_phys.v &:
	$(call handoff_openroad,views,handoff_views.tcl)

# TIMING MODELS
$(HANDOFF_DIR)/brx_chip_%.lib: $(HANDOFF_DIR)/brx_chip_%.spef
	$(call handoff_openroad,model_$*,handoff_model.tcl,HANDOFF_CORNER=$* HANDOFF_LIB=$@ \
	  HANDOFF_SDC=$(HANDOFF_SDC_FUNC) HANDOFF_SPEF=$< HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/work/brx_chip_func_$*.sdc)

# NEGATIVE TEST
# Copies of the checked views must fail the check with the LEF cut in half, with the LEF
# 10 um wider than the die, and with the irq pin gone from the slow model.
handoff-negative:
	@test -s $(HANDOFF_DIR)/MANIFEST.txt || \
	  { echo "handoff-negative: FAIL: no checked views in $(HANDOFF_DIR) (make handoff)"; exit 1; }
	@rm -rf $(HANDOFF_NEGATIVE)
	@for case in lef size lib; do \
	  mkdir -p $(HANDOFF_NEGATIVE)/$$case/work; \
	  for view in $(HANDOFF_VIEWS); do ln -s $(HANDOFF_DIR)/$$view $(HANDOFF_NEGATIVE)/$$case/$$view; done; \
	done
	@rm $(HANDOFF_NEGATIVE)/lef/brx_chip.lef
	@head -c $$(($$(stat -c %s $(HANDOFF_DIR)/brx_chip.lef) / 2)) $(HANDOFF_DIR)/brx_chip.lef > $(HANDOFF_NEGATIVE)/lef/brx_chip.lef
	@rm $(HANDOFF_NEGATIVE)/size/brx_chip.lef
	@awk '/^  SIZE / { $$2 += 10 } { print }' $(HANDOFF_DIR)/brx_chip.lef > $(HANDOFF_NEGATIVE)/size/brx_chip.lef
	@rm $(HANDOFF_NEGATIVE)/lib/brx_chip_slow_1p08V_125C.lib
	@sed 's/pin("irq")/pin("irq_removed")/' $(HANDOFF_DIR)/brx_chip_slow_1p08V_125C.lib > $(HANDOFF_NEGATIVE)/lib/brx_chip_slow_1p08V_125C.lib
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check HANDOFF_DIR=$(HANDOFF_NEGATIVE)/lef \
	    > $(HANDOFF_NEGATIVE)/lef.log 2>&1; then \
	  echo "handoff-negative: FAIL: the check passed a LEF cut in half"; exit 1; fi
	@grep -q '^handoff: FAIL: brx_chip.lef' $(HANDOFF_NEGATIVE)/lef/work/check.log || \
	  { cat $(HANDOFF_NEGATIVE)/lef.log; echo "handoff-negative: FAIL: the check failed for another reason than the LEF"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check HANDOFF_DIR=$(HANDOFF_NEGATIVE)/size \
	    > $(HANDOFF_NEGATIVE)/size.log 2>&1; then \
	  echo "handoff-negative: FAIL: the check passed a LEF wider than the die"; exit 1; fi
	@grep -q '^handoff: FAIL: brx_chip.lef is .* the database.s die' $(HANDOFF_NEGATIVE)/size/work/check.log || \
	  { cat $(HANDOFF_NEGATIVE)/size.log; echo "handoff-negative: FAIL: the check failed for another reason than the LEF size"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check HANDOFF_DIR=$(HANDOFF_NEGATIVE)/lib \
	    > $(HANDOFF_NEGATIVE)/lib.log 2>&1; then \
	  echo "handoff-negative: FAIL: the check passed a model without irq"; exit 1; fi
	@grep -q '^handoff: FAIL: brx_chip_slow_1p08V_125C.lib has no pin irq' $(HANDOFF_NEGATIVE)/lib/work/check.log || \
	  { cat $(HANDOFF_NEGATIVE)/lib.log; echo "handoff-negative: FAIL: the check failed for another reason than the irq pin"; exit 1; }
	@grep -h '^handoff: FAIL' $(HANDOFF_NEGATIVE)/*/work/check.log
	@echo "handoff-negative: PASS (a LEF cut in half, a LEF wider than the die and a model without irq each fail the check)"
