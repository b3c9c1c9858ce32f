SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

VARIANT ?= base
NUM_CORES ?= 8
WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/otx/$(VARIANT)
LOGS := $(WORK)/logs/asap7/otx/$(VARIANT)
PLAN := $(WORK)/plan/$(VARIANT)
STAMPS := $(WORK)/stamps/$(VARIANT)

# DFFHQx4 has no scan twin, so it is kept out of mapping. The platform sets this list itself, which is
# why it goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SOURCE names the checkout that the RTL and design.json are read from. make snapshot exports the last
# commit, so that a run is not disturbed by files being edited in the work tree.
SOURCE ?= $(CURDIR)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" SOURCE=$(abspath $(SOURCE))

.PHONY: snapshot synth floorplan place cts grt route eco finish eco-source eco-synth eco-start eco-layout eco-signoff views views-self-test scan-sim scan-self-test check-layout layout-self-test signoff timing cts-timing grt-clock grt-timing picture picture-routed ci-flow early check clean-flow FORCE

# INPUT DIGESTS
# A stage reruns when the digest of its inputs changes. The digest file is rewritten only then, so its
# date follows content, never a touch or a checkout. The listing beside it shows what changed. Paths are
# written relative to the checkout and the source, so a checkout at another path keeps its digests.
define digest
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1) | sed 's| $(CURDIR)/| |; s| $(abspath $(SOURCE))/| |'; echo 'settings $(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else diff $@ $$new | sed -n 's/^> /$(@F) changed: /p' || true; mv $$new $@; fi
endef

RTL_FILES = $(addprefix $(SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SOURCE)/design.json'))['files']))"))

$(STAMPS)/synth.sum: FORCE
	$(call digest,$(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.mk,$(DONT_USE) $(QUEUE_DEPTH))

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call digest,$< flow/floorplan.mk flow/floorplan.py flow/plan.toml flow/pdn.tcl flow/scan_swap.tcl)

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call digest,$< flow/place.mk flow/place_regions.tcl flow/release_regions.tcl flow/scan_stitch.tcl flow/connect_supplies.tcl)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$< flow/cts.mk flow/clock_prepare.tcl flow/clock_finish.tcl flow/clock_hold.tcl)

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call digest,$< flow/route.mk flow/route_layers.tcl flow/route_parasitics.tcl flow/clock_route.py flow/clock_route.tcl scripts/check_layout.py)

$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	$(call digest,$< flow/eco_extract.tcl flow/eco.tcl flow/eco_constraints.tcl flow/gate_liberty.tcl flow/eco_route.tcl constraints/func.sdc constraints/shift.sdc,$(ECO_PASSES) $(ECO_SETUP_MODE) $(ECO_SETUP_MARGIN) $(ECO_SHIFT_HOLD_LIMIT) $(ECO_SHIFT_HOLD_MARGIN))

$(STAMPS)/finish.sum: $(STAMPS)/eco.sum FORCE
	$(call digest,$< flow/stream_def.py)

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	mkdir -p $(PLAN)
	openroad -python -exit flow/floorplan.py -- --odb $(RESULTS)/1_synth.odb --plan flow/plan.toml \
		--out $(PLAN) 2>&1 | tee $(PLAN)/floorplan.log
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_slow CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_hold.tcl RUN_LOG_NAME_STEM=4_3_hold_fast CORNERS=fast

# Global routing repairs with the slow corner alone, for the reason given in flow/eco.tcl. Fast-corner
# hold was repaired after the tree and is mended after detailed routing.
# The upper clock nets are then routed alone, with M2 to M4 closed to them away from their pins, and the
# main detailed route keeps their wires (flow/clock_route.py).
CLOCK_ROUTE = openroad -python -exit flow/clock_route.py --

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sum $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt CORNERS=slow
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_guides.odb
	$(CLOCK_ROUTE) prepare --odb $(RESULTS)/5_1_grt_guides.odb --out $(RESULTS)/5_1_clock_in.odb \
		2>&1 | tee $(LOGS)/5_1_clock_prepare.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_route.tcl RUN_LOG_NAME_STEM=5_1_clock \
		OTX_CLOCK_INPUT=5_1_clock_in OTX_CLOCK_OUTPUT=5_1_clock
	$(CLOCK_ROUTE) restore --odb $(RESULTS)/5_1_clock.odb --guides $(RESULTS)/5_1_grt_guides.odb \
		--out $(RESULTS)/5_1_grt.odb 2>&1 | tee $(LOGS)/5_1_clock_restore.log

ifneq ($(VARIANT),eco)
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
endif

# ECO on the routed database: it repairs what extraction shows and writes the database that finish reads.
# Slew, setup, hold and shift-mode hold are repaired in four sessions, each with its own corner and
# constraints (flow/eco.tcl), and one detailed route follows them. A routing round that stops with
# DRT-1231 lists its pins, and the next round starts again from the repaired database with their cells'
# wires removed (flow/eco_route.tcl).
# Shift-mode hold at FF had about 400 failing endpoints on the request inputs in run 17, each mended by
# a delay buffer at its input, so that session's limit is above the flow's. Repaired to 0 ps there, 28
# of them missed by up to 2.7 ps in sign-off (run 18), whose extraction differs from the flow's, so that
# session repairs to a margin of 5 ps. Functional hold is repaired to 0 ps, since its session does not
# see setup at SS.
# A second pass repairs on the extraction of the first pass's route, because the first pass times the
# nets that it changes without their new wires (run 20: +5.1 ps in its setup session, -0.3 ps at SS in
# sign-off). A pass with nothing to repair copies its database and routes nothing. A pin that stopped
# the first pass's route has its cell's wires removed ahead of the second.
# Slew and capacitance are repaired in a session before setup, with both corners loaded (run 28: 21 pins
# over the limit at FF alone), under the flow's constraints, and the
# setup session reads sign-off's functional constraints. The flow's own leave the scan inputs' setup
# untimed, while sign-off times scan_in to the first register's SI in functional mode at 0.8 ns (run
# 24: -10.2 ps at SS on scan_in[14], a path that no repair session had seen). Under sign-off's,
# test_mode is a constant whose nets repair_design leaves alone (flow/eco.tcl).
ECO_PASSES = 2
ECO_SETUP_MODE = func
ECO_SETUP_MARGIN = 20
ECO_SHIFT_HOLD_LIMIT = 600
ECO_SHIFT_HOLD_MARGIN = 5
ECO_SESSION = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# $(1) pass, $(2) routed input, $(3) routed output
define eco_pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco$(1)_extract OTX_ECO_INPUT=$(2)
	$(ECO_SESSION) RUN_LOG_NAME_STEM=5_eco$(1)_slew CORNERS="slow fast" OTX_ECO_DELAY=max OTX_ECO_STEP=slew \
		OTX_ECO_INPUT=$(2) OTX_ECO_SPEF=$(2) OTX_ECO_OUTPUT=5_eco$(1)_slew
	$(ECO_SESSION) RUN_LOG_NAME_STEM=5_eco$(1)_setup CORNERS=slow OTX_ECO_DELAY=max OTX_ECO_STEP=setup \
		SIGNOFF_MODE=$(ECO_SETUP_MODE) OTX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) OTX_ECO_INPUT=5_eco$(1)_slew OTX_ECO_SPEF=$(2) OTX_ECO_OUTPUT=5_eco$(1)_setup
	$(ECO_SESSION) RUN_LOG_NAME_STEM=5_eco$(1)_hold CORNERS=fast OTX_ECO_DELAY=min OTX_ECO_HOLD_MARGIN=0 \
		OTX_ECO_SETUP_NETS=5_eco$(1)_setup OTX_ECO_INPUT=5_eco$(1)_setup OTX_ECO_SPEF=$(2) OTX_ECO_OUTPUT=5_eco$(1)_hold
	$(ECO_SESSION) RUN_LOG_NAME_STEM=5_eco$(1)_shift_hold CORNERS=fast OTX_ECO_DELAY=min \
		SIGNOFF_MODE=shift OTX_ECO_LIMIT=$(ECO_SHIFT_HOLD_LIMIT) OTX_ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
		OTX_ECO_SETUP_NETS=5_eco$(1)_setup OTX_ECO_INPUT=5_eco$(1)_hold OTX_ECO_SPEF=$(2) OTX_ECO_OUTPUT=5_eco$(1)_shift_hold
	for round in 1 2 3 4; do \
		if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl CORNERS=slow OTX_ECO_DELAY=max \
			OTX_ECO_INPUT=5_eco$(1)_shift_hold OTX_ECO_OUTPUT=$(3) RUN_LOG_NAME_STEM=5_eco$(1)_route$$round; then \
			break; \
		fi; \
		if [ $$round = 4 ] || [ ! -s $(RESULTS)/$(3).stops ]; then \
			echo "ECO pass $(1): route failed in round $$round"; exit 1; \
		fi; \
	done
endef

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_eco1_route.stops $(RESULTS)/5_route.stops
	$(call eco_pass,1,5_3_fillcell,5_eco1_route)
	if [ -s $(RESULTS)/5_eco1_route.stops ]; then cp $(RESULTS)/5_eco1_route.stops $(RESULTS)/5_route.stops; fi
	$(call eco_pass,2,5_eco1_route,5_route)

# KLayout's DEF reader drops the end extension before the router's short pin access stubs, so every
# such stub is written as a path of its own before the DEF is streamed. The DEF is rewritten in place,
# because the technology file's LEF paths count from the DEF's folder.
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	python3 flow/stream_def.py --tech-lef $(TECH_LEF) $(RESULTS)/6_final.def
	$(ORFS) do-gds

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own, one mode and one corner, and the slow session of
# each mode also writes that mode's SDC. The SDC views are then read back in plain OpenSTA.
OTX_VIEWS_DIR ?= $(WORK)/views/$(VARIANT)
VIEWS := $(abspath $(OTX_VIEWS_DIR))
VIEW_SESSION = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl OTX_VIEWS_DIR=$(VIEWS) LOG_DIR=$(VIEWS)/logs

views: $(RESULTS)/6_final.gds
	rm -rf $(VIEWS)/otx* $(VIEWS)/logs $(VIEWS)/readback
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.gds $(VIEWS)/otx.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/otx.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/otx.spef
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=func_slow OTX_MODE=func CORNERS=slow
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=func_fast OTX_MODE=func CORNERS=fast
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=shift_slow OTX_MODE=shift CORNERS=slow
	$(VIEW_SESSION) RUN_LOG_NAME_STEM=shift_fast OTX_MODE=shift CORNERS=fast
	tests/views/run.sh $(VIEWS)
	ls -l $(VIEWS)

views-self-test:
	tests/views/run.sh --self-test $(VIEWS)

# OWN CHECKS ON THE FINAL LAYOUT
scan-sim: finish
	tests/scan/run.sh $(RESULTS)/6_final.v

scan-self-test: finish
	tests/scan/run.sh --self-test $(RESULTS)/6_final.v

check-layout: finish
	tests/layout/run.sh --variant $(VARIANT) $(RESULTS)/6_final.odb

layout-self-test: finish
	tests/layout/run.sh --self-test --variant $(VARIANT) $(RESULTS)/6_final.odb

# SIGN-OFF
# Every check runs even after one has failed, and the target fails at the end if any did.
signoff: views
	status=0; \
	signoff run signoff/otx.toml -D VARIANT=$(VARIANT) -j $(NUM_CORES) || status=1; \
	tests/scan/run.sh $(RESULTS)/6_final.v || status=1; \
	tests/layout/run.sh --variant $(VARIANT) $(RESULTS)/6_final.odb || status=1; \
	CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef openroad -exit scripts/clock_report.tcl || status=1; \
	tests/fourstate/run.sh || status=1; \
	exit $$status

snapshot:
	rm -rf $(WORK)/source
	mkdir -p $(WORK)/source
	git archive HEAD design.json rtl | tar -x -C $(WORK)/source
	git rev-parse --short HEAD > $(WORK)/source/commit

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.gds

# Setup at the slow corner and hold at the fast one, each mode and corner in a session of its own as
# sign-off reads them, because with both corners loaded the divided clocks mix their latencies.
timing: place
	for mode in func shift; do for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl TIMING_STAGE=3_place SIGNOFF_MODE=$$mode \
			CORNERS=$$corner RUN_LOG_NAME_STEM=3_timing_$${mode}_$$corner || exit 1; \
	done; done

cts-timing: cts
	for mode in func shift; do for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl TIMING_STAGE=4_cts SIGNOFF_MODE=$$mode \
			CORNERS=$$corner RUN_LOG_NAME_STEM=4_timing_$${mode}_$$corner || exit 1; \
	done; done

# The clock report on global-route parasitics, where a tree is judged before detailed routing.
grt-clock: grt
	CLOCK_DB=$(RESULTS)/5_1_grt.odb CLOCK_SPEF=$(RESULTS)/5_1_grt.spef openroad -exit scripts/clock_report.tcl

grt-timing: grt
	for mode in func shift; do for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_timing.tcl TIMING_STAGE=5_1_grt SIGNOFF_MODE=$$mode \
			CORNERS=$$corner RUN_LOG_NAME_STEM=5_timing_$${mode}_$$corner || exit 1; \
	done; done

# The Qt offscreen platform lets the GUI render without a display.
picture: place
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(WORK)/$(VARIANT)_place.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@echo $(WORK)/$(VARIANT)_place.png

picture-routed: finish
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_PNG=$(WORK)/$(VARIANT)_final.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	@echo $(WORK)/$(VARIANT)_final.png

# RELEASE 1.3 ECO
# The reduce-only change is put into the release's routed database, never into a new layout. The
# patched RTL, bench and model are a copy in build/eco, and the layout is the eco variant. The base
# stages run at the release run's thread count, because the flow repeats exactly only at a fixed count,
# and the ECO compares the rebuilt final DEF and netlist with the release's before it patches.
ECO_SOURCE := $(CURDIR)/build/eco
RELEASE_CORES = 12
BASE_RESULTS := $(WORK)/results/asap7/otx/base
CONE_RESULTS := $(WORK)/results/asap7/otx_eco_cone/eco

ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/fourstate/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r design.json rtl tb model $(ECO_SOURCE)/
	cp -r tests/fourstate $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 eco/signoff_design.py $(ECO_SOURCE)/design.json build/eco > $(ECO_SOURCE)/signoff.json

eco-source: $(ECO_SOURCE)/design.json

# The patched RTL's synthesis is what equiv compares the ECO's netlist with. The cone is the change
# stated against the released netlist (eco/otx_eco_cone.sv), synthesized alone with the same settings.
$(WORK)/results/asap7/otx/eco/1_2_yosys.v: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
		FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" SOURCE=$(ECO_SOURCE) \
		do-yosys-canonicalize do-yosys

$(CONE_RESULTS)/1_2_yosys.v: eco/otx_eco_cone.sv flow/eco_cone.mk flow/eco_cone.sdc flow/synth.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/eco_cone.mk WORK_HOME=$(WORK) \
		FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" do-yosys-canonicalize do-yosys

eco-synth: $(WORK)/results/asap7/otx/eco/1_2_yosys.v $(CONE_RESULTS)/1_2_yosys.v

# START AND PATCH
# eco/start.sha1 holds the release run's final DEF, netlist and routed constraints. The patched database is routed in
# rounds as the repair passes' databases are (flow/eco_route.tcl), and is then the start of the
# release's own two repair passes (make eco).
ifeq ($(VARIANT),eco)
$(RESULTS)/5_3_fillcell.odb: $(BASE_RESULTS)/6_final.odb $(CONE_RESULTS)/1_2_yosys.v eco/cone.map eco/start.sha1 flow/eco_patch.tcl
	cd $(BASE_RESULTS) && sha1sum --check --strict $(CURDIR)/eco/start.sha1
	mkdir -p $(RESULTS) $(LOGS)
	rm -f $(RESULTS)/5_0_patch_route.stops
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/5_0_start.odb
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_0_patch \
		OTX_PATCH_START=$(RESULTS)/5_0_start.odb OTX_PATCH_NETLIST=$(CONE_RESULTS)/1_2_yosys.v \
		OTX_PATCH_MAP=$(CURDIR)/eco/cone.map OTX_PATCH_OUTPUT=$(RESULTS)/5_0_patch.odb
	for round in 1 2 3 4; do \
		if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl CORNERS=slow OTX_ECO_DELAY=max \
			OTX_ECO_INPUT=5_0_patch OTX_ECO_OUTPUT=5_0_patch_route RUN_LOG_NAME_STEM=5_0_patch_route$$round; then \
			break; \
		fi; \
		if [ $$round = 4 ] || [ ! -s $(RESULTS)/5_0_patch_route.stops ]; then \
			echo "ECO patch: route failed in round $$round"; exit 1; \
		fi; \
	done
	cp $(RESULTS)/5_0_patch_route.odb $@
endif

eco-start: FORCE
	$(MAKE) --no-print-directory finish VARIANT=base NUM_CORES=$(RELEASE_CORES)
	cd $(BASE_RESULTS) && sha1sum --check --strict $(CURDIR)/eco/start.sha1

eco-layout: eco-start eco-synth
	$(MAKE) --no-print-directory finish VARIANT=eco

# The ECO's own configuration, and the project's checks on the ECO layout and the patched RTL.
ECO_RESULTS := $(WORK)/results/asap7/otx/eco

eco-signoff: eco-layout
	$(MAKE) --no-print-directory views VARIANT=eco
	status=0; \
	signoff run signoff/otx_eco.toml -j $(NUM_CORES) || status=1; \
	tests/scan/run.sh $(ECO_RESULTS)/6_final.v || status=1; \
	tests/layout/run.sh --variant base --start $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb || status=1; \
	CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef openroad -exit scripts/clock_report.tcl || status=1; \
	$(ECO_SOURCE)/tests/fourstate/run.sh || status=1; \
	exit $$status

# CI
early: place
	signoff run signoff/otx.toml -D VARIANT=$(VARIANT) --early $(RESULTS)/3_place.odb

check: place
	openroad -python -exit scripts/check_floorplan.py -- --odb $(RESULTS)/3_place.odb --plan flow/plan.toml \
		--settings $(PLAN)/floorplan.json

ci-flow: place
	$(MAKE) --no-print-directory early check

clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(PLAN) $(STAMPS) $(WORK)/objects/asap7/otx/$(VARIANT) $(WORK)/reports/asap7/otx/$(VARIANT)

include ci.mk
include model/model.mk
