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

HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) \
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
	database_sha=$$(sha256sum < $(abspath $(HANDOFF_ODB)) | cut -d' ' -f1) && test -n "$$database_sha" && \
	cd $(HANDOFF_DIR) && { \
	  echo "# make handoff, commit $$(git -C $(HANDOFF_ROOT) rev-parse HEAD)$$(test -z "$$(git -C $(HANDOFF_ROOT) status --porcelain --untracked-files=no)" || echo -dirty)"; \
	  echo "# database $(abspath $(HANDOFF_ODB)) sha256 $$database_sha"; \
	  echo "# sha256, bytes, file"; \
	  for view in $(HANDOFF_VIEWS); do test -s $$view || exit 1; echo "$$(sha256sum < $$view | cut -d' ' -f1) $$(stat -c %s $$view) $$view"; done; \
	} > MANIFEST.txt.new && mv MANIFEST.txt.new MANIFEST.txt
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

# Four checks, each into its own log: the views against the database, each SDC read on the
# database, and the GDS against the database's die and masters. Every one of them runs,
# and the target fails if any failed or stopped without saying why.
HANDOFF_CHECKS = check sdc_func sdc_shift gds

handoff-check:
	@mkdir -p $(HANDOFF_DIR)/work
	@rm -f $(HANDOFF_DIR)/work/database.tsv $(foreach step,$(HANDOFF_CHECKS),$(HANDOFF_DIR)/work/$(step).log $(HANDOFF_DIR)/work/$(step).status)
	@$(HANDOFF_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/handoff_check.tcl > $(HANDOFF_DIR)/work/check.log 2>&1; \
	  echo $$? > $(HANDOFF_DIR)/work/check.status
	@for mode in func shift; do \
	  $(HANDOFF_ENV) HANDOFF_SDC_VIEW=$(abspath $(HANDOFF_DIR))/brx_chip_$$mode.sdc $(HANDOFF_OPENROAD) \
	    $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/work/sdc_$$mode.log 2>&1; \
	  echo $$? > $(HANDOFF_DIR)/work/sdc_$$mode.status; \
	done
	@python3 $(HANDOFF_ROOT)/scripts/handoff_gds.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/work/gds.log 2>&1; \
	  echo $$? > $(HANDOFF_DIR)/work/gds.status
	@failed=0; \
	for step in $(HANDOFF_CHECKS); do \
	  log=$(HANDOFF_DIR)/work/$$step.log; \
	  grep '^handoff:' $$log; \
	  if [ "$$(cat $(HANDOFF_DIR)/work/$$step.status)" != 0 ]; then \
	    failed=1; \
	    grep -q '^handoff: FAIL' $$log || { tail -n 20 $$log; echo "handoff: FAIL: the $$step check stopped, see $$log"; }; \
	  fi; \
	done; \
	exit $$failed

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
# Copies of the checked views, each with one fault, must fail the check for that fault:
# the LEF cut in half, the LEF 10 um wider than the die, the irq pin gone from the slow
# model, the divider's buffer misnamed in the functional SDC, the typical SPEF cut in
# half, and one 64x64 SRAM taken out of the GDS.
HANDOFF_NEGATIVE_CASES = lef size lib sdc spef gds

handoff-negative:
	@test -s $(HANDOFF_DIR)/MANIFEST.txt || \
	  { echo "handoff-negative: FAIL: no checked views in $(HANDOFF_DIR) (make handoff)"; exit 1; }
	@rm -rf $(HANDOFF_NEGATIVE)
	@for case in $(HANDOFF_NEGATIVE_CASES); do \
	  mkdir -p $(HANDOFF_NEGATIVE)/$$case/work; \
	  for view in $(HANDOFF_VIEWS); do ln -s $(HANDOFF_DIR)/$$view $(HANDOFF_NEGATIVE)/$$case/$$view; done; \
	done
	@cd $(HANDOFF_NEGATIVE) && rm lef/brx_chip.lef size/brx_chip.lef lib/brx_chip_slow_1p08V_125C.lib \
	  sdc/brx_chip_func.sdc spef/brx_chip_typ_1p20V_25C.spef gds/brx_chip.gds
	@head -c $$(($$(stat -c %s $(HANDOFF_DIR)/brx_chip.lef) / 2)) $(HANDOFF_DIR)/brx_chip.lef > $(HANDOFF_NEGATIVE)/lef/brx_chip.lef
	@awk '/^  SIZE / { $$2 += 10 } { print }' $(HANDOFF_DIR)/brx_chip.lef > $(HANDOFF_NEGATIVE)/size/brx_chip.lef
	@sed 's/pin("irq")/pin("irq_removed")/' $(HANDOFF_DIR)/brx_chip_slow_1p08V_125C.lib > $(HANDOFF_NEGATIVE)/lib/brx_chip_slow_1p08V_125C.lib
	@sed 's/u_half_buf/u_half_buffer/g' $(HANDOFF_DIR)/brx_chip_func.sdc > $(HANDOFF_NEGATIVE)/sdc/brx_chip_func.sdc
	@head -c $$(($$(stat -c %s $(HANDOFF_DIR)/brx_chip_typ_1p20V_25C.spef) / 2)) $(HANDOFF_DIR)/brx_chip_typ_1p20V_25C.spef \
	  > $(HANDOFF_NEGATIVE)/spef/brx_chip_typ_1p20V_25C.spef
	@python3 -c 'import sys, klayout.db; layout = klayout.db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  victim = next(i for i in top.each_inst() if i.cell.name == "RM_IHPSG13_1P_64x64_c2_bm_bist"); \
	  top.erase(victim); layout.write(sys.argv[2])' $(HANDOFF_DIR)/brx_chip.gds $(HANDOFF_NEGATIVE)/gds/brx_chip.gds
	@for case in $(HANDOFF_NEGATIVE_CASES); do \
	  case $$case in \
	    lef) log=check; pattern='^handoff: FAIL: brx_chip.lef'; fault='a LEF cut in half';; \
	    size) log=check; pattern='^handoff: FAIL: brx_chip.lef is .* the database.s die'; fault='a LEF wider than the die';; \
	    lib) log=check; pattern='^handoff: FAIL: brx_chip_slow_1p08V_125C.lib has no pin irq'; fault='a model without irq';; \
	    sdc) log=sdc_func; pattern='^handoff: FAIL: brx_chip_func.sdc: .*u_half_buffer'; fault='an SDC that names a missing pin';; \
	    spef) log=check; pattern='^handoff: FAIL: brx_chip_typ_1p20V_25C.spef has parasitics for'; fault='a SPEF cut in half';; \
	    gds) log=gds; pattern='^handoff: FAIL: brx_chip.gds places 3 RM_IHPSG13_1P_64x64'; fault='a GDS without one SRAM';; \
	  esac; \
	  if $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff-check HANDOFF_DIR=$(HANDOFF_NEGATIVE)/$$case \
	      > $(HANDOFF_NEGATIVE)/$$case.log 2>&1; then \
	    echo "handoff-negative: FAIL: the check passed $$fault"; exit 1; fi; \
	  grep -q "$$pattern" $(HANDOFF_NEGATIVE)/$$case/work/$$log.log || \
	    { cat $(HANDOFF_NEGATIVE)/$$case.log; echo "handoff-negative: FAIL: the check failed for another reason than $$fault"; exit 1; }; \
	  grep -h "$$pattern" $(HANDOFF_NEGATIVE)/$$case/work/$$log.log | head -n 1; \
	done
	@echo "handoff-negative: PASS (each of the $(words $(HANDOFF_NEGATIVE_CASES)) faulty copies fails the check for its fault)"
