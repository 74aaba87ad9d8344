PROJECT_DIR := $(CURDIR)
SHELL = /bin/bash
LANES ?= 7
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow$(if $(filter-out 7,$(LANES)),/lanes$(LANES))
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_SETTINGS ?= flow/settings.tcl

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(PROJECT_DIR)/build/flow/orfs \
	LANES=$(LANES) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_RESULTS = build/flow/orfs/results/asap7/concealer/lanes$(LANES)
ORFS_REPORTS = build/flow/orfs/reports/asap7/concealer/lanes$(LANES)

OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Each stage keeps its log, and a failing tool fails the stage.
define stage
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(OPENROAD) $(1) 2>&1 | tee $(FLOW_LOGS)/$(notdir $(basename $(1))).log
endef

.PHONY: flow-synth flow-scan flow-floorplan flow-grid flow-place flow-cts \
	flow-timing flow-check flow-early flow-ci flow-cells flow-image

# SYNTHESIS
$(FLOW_BUILD)/01_synth.v: $(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl flow/concealer.sdc
	@mkdir -p $(FLOW_LOGS)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/01_synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(FLOW_BUILD)/01_synth_stat.txt | sed 's/^/synthesis: LANES=$(LANES) /'

# OWN STAGES
$(FLOW_BUILD)/02_scan.odb: $(FLOW_BUILD)/01_synth.v flow/tcl/libraries.tcl flow/tcl/2_scan.tcl
	$(call stage,flow/tcl/2_scan.tcl)

$(FLOW_BUILD)/03_floorplan.odb: $(FLOW_BUILD)/02_scan.odb flow/tcl/3_floorplan.tcl flow/settings.tcl flow/concealer.sdc
	$(call stage,flow/tcl/3_floorplan.tcl)

$(FLOW_BUILD)/04_grid.odb: $(FLOW_BUILD)/03_floorplan.odb flow/tcl/4_grid.tcl flow/tcl/supplies.tcl
	$(call stage,flow/tcl/4_grid.tcl)

$(FLOW_BUILD)/05_place.odb: $(FLOW_BUILD)/04_grid.odb flow/tcl/5_place.tcl flow/tcl/constraints.tcl flow/tcl/supplies.tcl
	$(call stage,flow/tcl/5_place.tcl)

$(FLOW_BUILD)/06_cts.odb: $(FLOW_BUILD)/05_place.odb flow/tcl/6_cts.tcl scripts/report_clock_tree.tcl
	$(call stage,flow/tcl/6_cts.tcl)

flow-synth: $(FLOW_BUILD)/01_synth.v
flow-scan: $(FLOW_BUILD)/02_scan.odb
flow-floorplan: $(FLOW_BUILD)/03_floorplan.odb
flow-grid: $(FLOW_BUILD)/04_grid.odb
flow-place: $(FLOW_BUILD)/05_place.odb
flow-cts: $(FLOW_BUILD)/06_cts.odb

# REPORTS AND CHECKS
flow-timing: $(FLOW_BUILD)/05_place.odb
	for mode in func capture shift; do \
		CHECK_DB=$< TIMING_MODE=$$mode $(OPENROAD) scripts/report_timing.tcl > $(FLOW_BUILD)/05_timing_$$mode.rpt 2>&1 || exit 1; \
		grep "^timing" $(FLOW_BUILD)/05_timing_$$mode.rpt; \
	done

flow-check: $(FLOW_BUILD)/03_floorplan.odb $(FLOW_BUILD)/05_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_BUILD)/03_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(FLOW_BUILD)/05_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/05_place.odb $(OPENROAD) scripts/report_cells.tcl

flow-early: $(FLOW_BUILD)/05_place.odb
	signoff run signoff/concealer.toml --early $<

flow-ci: flow-check flow-early

flow-image: $(FLOW_BUILD)/05_place.odb
	QT_QPA_PLATFORM=offscreen CHECK_DB=$< IMAGE=$(FLOW_BUILD)/placed_full.png $(OPENROAD) scripts/save_layout_image.tcl
	convert $(FLOW_BUILD)/placed_full.png -resize 700x700 -colors 64 runs/placed.png

# Cell counts at both accepted lane counts.
flow-cells:
	$(MAKE) -f flow/flow.mk flow-synth LANES=7
	$(MAKE) -f flow/flow.mk flow-synth LANES=8
