SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

VARIANT ?= base
NUM_CORES ?= 8
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/otx/$(VARIANT)
LOGS := $(WORK)/logs/asap7/otx/$(VARIANT)
PLAN := $(WORK)/plan/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)

# The stub has few cells, so it is sized as the plan's estimate of the full design.
FLOORPLAN_CELL_AREA ?= $(if $(filter stub,$(VARIANT)),7700)

# DFFHQx4 has no scan twin, so it is kept out of mapping. The platform sets this list itself, which is
# why it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place ci-flow early check clean-flow FORCE

# INPUT DIGESTS
# A stage reruns when the digest of its inputs changes. The digest file is rewritten only then, so its
# date follows content, never a touch or a checkout.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

RTL_FILES = $(if $(filter stub,$(VARIANT)),rtl/otx_sync.sv rtl/otx_clock_gate.sv rtl/otx_sram_*.sv build/flow/stub/otx.sv,\
	$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

$(STAMPS)/synth.sum: FORCE
	$(call digest,$(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.mk design.json,$(DONT_USE) $(QUEUE_DEPTH))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call digest,$< flow/floorplan.mk flow/floorplan.py flow/plan.toml flow/pdn.tcl flow/scan_swap.tcl,$(FLOORPLAN_CELL_AREA))

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call digest,$< flow/place.mk flow/scan_stitch.tcl flow/connect_supplies.tcl)

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	mkdir -p $(PLAN)
	openroad -python -exit flow/floorplan.py -- --odb $(RESULTS)/1_synth.odb --plan flow/plan.toml \
		--out $(PLAN) $(if $(FLOORPLAN_CELL_AREA),--cell-area $(FLOORPLAN_CELL_AREA)) 2>&1 | tee $(PLAN)/floorplan.log
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# CI
early: place
	signoff run signoff/otx.toml --early $(RESULTS)/3_place.odb

check: place
	openroad -python -exit scripts/check_floorplan.py -- --odb $(RESULTS)/3_place.odb --plan flow/plan.toml \
		--settings $(PLAN)/floorplan.json

ci-flow: place
	$(MAKE) --no-print-directory early check

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(PLAN) $(STAMPS) $(WORK)/objects/asap7/otx/$(VARIANT) $(WORK)/reports/asap7/otx/$(VARIANT)
