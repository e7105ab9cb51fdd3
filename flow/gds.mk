GDS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GDS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
GDS_WORK = $(GDS_ROOT)/build/gds
GDS_ROUTED ?= $(GDS_ROOT)/build/flow/results/ihp-sg13g2/brx_chip/base/6_final.gds
GDS_FINAL ?= $(GDS_WORK)/brx_chip.gds
GDS_DRC ?= $(GDS_WORK)/drc
GDS_TOP ?= brx_chip
GDS_THREADS ?= 4
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: gds-final gds-drc gds-drc-reports

# SEAL RING AND FILL
gds-final: $(GDS_FINAL)

$(GDS_FINAL): $(GDS_ROUTED) $(GDS_ROOT)/scripts/gds_finish.py $(GDS_ROOT)/scripts/gds_fill.py
	@mkdir -p $(dir $@)
	$(GDS_PYTHON) $(GDS_ROOT)/scripts/gds_finish.py finish $< $@ --threads $(GDS_THREADS) \
	  > $(basename $@).log 2>&1 || { cat $(basename $@).log; rm -f $@; exit 1; }
	cat $(basename $@).log

# KIT DRC WITH DENSITY
# The main tables run in groups of about equal run time, one klayout process per group
# and GDS_THREADS processes at a time, with density as a group of its own. The kit's
# run_drc.py was not used because its parallel mode merged the reports before the last
# table had written its own. The extra rules are left out, as at a release.
GDS_DRC_GROUPS = geometry wells gates metals seal density
GDS_DRC_geometry = offgrid angle
GDS_DRC_wells = nwell nbulay pwellblock activ activfiller thickgateox psd latchup
GDS_DRC_gates = gatpoly gatpolyfiller cont contbar npnsubstratetie schottkydiode
GDS_DRC_metals = metal1 metaln metalnfiller via1 vian topvia1 topmetal1 topmetal1filler \
  topvia2 topmetal2 topmetal2filler passiv pin forbidden
GDS_DRC_seal = sealring pad copperpillar solderbump mim metalslits lbe
GDS_DRC_SWITCHES = -rd topcell=$(GDS_TOP) -rd threads=1 \
  -rd drc_json=$(GDS_KIT_DRC)/../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
  -rd drc_json_default=$(GDS_KIT_DRC)/rule_decks/sg13g2_tech_default.json

gds-drc: $(GDS_FINAL)
	rm -rf $(GDS_DRC)
	-$(MAKE) --no-print-directory -f $(GDS_MAKEFILE) -j$(GDS_THREADS) -k gds-drc-reports \
	  GDS_FINAL=$(GDS_FINAL) GDS_DRC=$(GDS_DRC) GDS_TOP=$(GDS_TOP)
	$(GDS_PYTHON) $(GDS_ROOT)/scripts/gds_finish.py drc-summary --gds $(GDS_FINAL) \
	  $(foreach group,$(GDS_DRC_GROUPS),$(GDS_DRC)/$(group).lyrdb) > $(GDS_DRC)/summary.txt; \
	  status=$$?; cat $(GDS_DRC)/summary.txt; exit $$status

gds-drc-reports: $(foreach group,$(GDS_DRC_GROUPS),$(GDS_DRC)/$(group).lyrdb)

$(GDS_DRC)/density.lyrdb: $(GDS_FINAL)
	@mkdir -p $(dir $@)
	klayout -b -r $(GDS_KIT_DRC)/rule_decks/density.drc -rd input=$(abspath $<) -rd report=$(abspath $@) \
	  -rd log=$(abspath $(basename $@)).log $(GDS_DRC_SWITCHES) > $(basename $@).out 2>&1

$(GDS_DRC)/%.lyrdb: $(GDS_FINAL)
	@mkdir -p $(dir $@)
	klayout -b -r $(GDS_KIT_DRC)/ihp-sg13g2.drc -rd input=$(abspath $<) -rd report=$(abspath $@) \
	  -rd log=$(abspath $(basename $@)).log -rd run_mode=deep -rd tables="$(GDS_DRC_$*)" \
	  -rd no_feol=true -rd no_beol=true -rd no_pin=true -rd no_forbidden=true \
	  $(GDS_DRC_SWITCHES) > $(basename $@).out 2>&1
