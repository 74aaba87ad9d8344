PROJECT_DIR := $(CURDIR)
SHELL = /bin/bash
LANES ?= 7
FLOW_THREADS ?= 8
FLOW_BUILD ?= build/flow$(if $(filter-out 7,$(LANES)),/lanes$(LANES))
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_SETTINGS ?= flow/settings.tcl

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs synthesis in a work folder under the build folder given.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) \
	WORK_HOME=$(PROJECT_DIR)/$(1)/orfs \
	LANES=$(LANES) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"
orfs_results = $(1)/orfs/results/asap7/concealer/lanes$(LANES)
orfs_reports = $(1)/orfs/reports/asap7/concealer/lanes$(LANES)

# Placement effort: full, or quick for CI (flow/tcl/5_place.tcl).
PLACE_EFFORT ?= full

OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) PLACE_EFFORT=$(PLACE_EFFORT) \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# Each stage keeps its log, and a failing tool fails the stage.
define stage
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(OPENROAD) $(1) 2>&1 | tee $(FLOW_LOGS)/$(notdir $(basename $(1))).log
endef

.PHONY: flow-synth flow-scan flow-floorplan flow-grid flow-place flow-cts flow-groute flow-route flow-eco flow-final flow-gds flow-views \
	flow-timing flow-check flow-early flow-ci flow-cells flow-image power-sources power-sources-check

# RTL
# The layout is release 1.3's, built from that commit's RTL as git keeps it,
# and release 1.4 is a functional ECO on it (flow/eco14.mk). FLOW_RTL =
# worktree takes rtl/ as checked out instead, for the CI's quick placement,
# which must not need the repository's history. A shallow clone lacks the
# release commit and stops here. Either way the stamp holds the hash of the
# files' contents in name order.
FLOW_RTL ?= release
BASE_COMMIT = 6c8e9870937e462e68e48185880b2912c1ee7d93
ifeq ($(FLOW_RTL),release)
FLOW_RTL_NAMES := $(shell git ls-tree --name-only $(BASE_COMMIT):rtl 2>/dev/null)
FLOW_RTL_ID := $(if $(FLOW_RTL_NAMES),$(shell for name in $(FLOW_RTL_NAMES); do git cat-file blob $(BASE_COMMIT):rtl/$$name; done | sha256sum))
FLOW_RTL_DIR = $(FLOW_BUILD)/rtl
FLOW_RTL_FILES = $(addprefix $(PROJECT_DIR)/$(FLOW_RTL_DIR)/,$(FLOW_RTL_NAMES))
define flow_rtl_sources
	@test -n "$(FLOW_RTL_NAMES)" || { echo "flow: release 1.3 ($(BASE_COMMIT)) is not in this clone's history"; exit 1; }
	rm -rf $(FLOW_RTL_DIR)
	mkdir -p $(FLOW_RTL_DIR)
	git archive $(BASE_COMMIT) rtl | tar -x --strip-components=1 -C $(FLOW_RTL_DIR)
endef
else ifeq ($(FLOW_RTL),worktree)
FLOW_RTL_ID := $(shell cat $(sort $(wildcard rtl/*.sv)) | sha256sum)
FLOW_RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
flow_rtl_sources =
else
$(error FLOW_RTL is release or worktree, not $(FLOW_RTL))
endif

# CONTENT STAMPS
# A checkout is laid anew each time, so file dates say nothing. Each stage
# depends on a stamp that holds the hash of its inputs and is rewritten only
# when that hash changes.
FLOW_STAMPS = $(FLOW_BUILD)/stamps
COMMON_TCL = flow/tcl/libraries.tcl flow/tcl/constraints.tcl flow/tcl/estimates.tcl flow/tcl/supplies.tcl
FUNC_SDC = flow/concealer.sdc flow/concealer_func.sdc
FLOW_SDC = flow/concealer.sdc flow/concealer_flow.sdc

define stamp_rule
$(or $(4),$(FLOW_STAMPS))/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ echo "LANES=$(LANES) DONT_USE=$(FLOW_DONT_USE)$(3)"; sha256sum $(sort $(2)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

$(eval $(call stamp_rule,01_synth,flow/config.mk flow/synth.tcl $(FUNC_SDC), RTL=$(FLOW_RTL_ID)))
$(eval $(call stamp_rule,02_scan,flow/tcl/libraries.tcl flow/tcl/2_scan.tcl))
$(eval $(call stamp_rule,03_floorplan,$(COMMON_TCL) flow/tcl/3_floorplan.tcl flow/settings.tcl $(FUNC_SDC)))
$(eval $(call stamp_rule,04_grid,$(COMMON_TCL) flow/tcl/4_grid.tcl))
$(eval $(call stamp_rule,05_place,$(COMMON_TCL) flow/tcl/5_place.tcl flow/settings.tcl $(FLOW_SDC), PLACE_EFFORT=$(PLACE_EFFORT)))
$(eval $(call stamp_rule,06_cts,$(COMMON_TCL) $(wildcard flow/tcl/6_cts*.tcl flow/tcl/cts_*.tcl) flow/tcl/corners.tcl scripts/report_clock_tree.tcl flow/settings.tcl $(FUNC_SDC) $(FLOW_SDC)))
$(eval $(call stamp_rule,07_groute,$(COMMON_TCL) flow/tcl/corners.tcl flow/tcl/7_groute.tcl flow/settings.tcl $(FLOW_SDC)))
$(eval $(call stamp_rule,08_route,flow/tcl/8_droute.tcl flow/settings.tcl))
$(eval $(call stamp_rule,08_extract,flow/tcl/8_extract.tcl))
$(eval $(call stamp_rule,08_eco,$(COMMON_TCL) flow/tcl/corners.tcl flow/tcl/8_eco.tcl flow/tcl/eco_skew.tcl flow/tcl/eco_ports.tcl flow/settings.tcl $(FLOW_SDC)))
$(eval $(call stamp_rule,09_final,$(COMMON_TCL) flow/tcl/corners.tcl flow/tcl/9_finish.tcl $(FLOW_SDC)))
$(eval $(call stamp_rule,gds,flow/flow.mk))
$(eval $(call stamp_rule,views,flow/tcl/10_views.tcl $(FUNC_SDC)))

.PHONY: FORCE
FORCE:

# SYNTHESIS
# ORFS follows dates too, so its synthesis results are cleared first.
$(FLOW_BUILD)/01_synth.v: $(FLOW_STAMPS)/01_synth.sha
	@mkdir -p $(FLOW_LOGS)
	$(call flow_rtl_sources)
	$(call orfs,$(FLOW_BUILD)) clean_synth
	$(call orfs,$(FLOW_BUILD)) synth VERILOG_FILES="$(FLOW_RTL_FILES)"
	cp $(call orfs_results,$(FLOW_BUILD))/1_2_yosys.v $@
	cp $(call orfs_reports,$(FLOW_BUILD))/synth_stat.txt $(FLOW_BUILD)/01_synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(FLOW_BUILD)/01_synth_stat.txt | sed 's/^/synthesis: LANES=$(LANES) /'

# OWN STAGES
$(FLOW_BUILD)/02_scan.odb: $(FLOW_BUILD)/01_synth.v $(FLOW_STAMPS)/02_scan.sha
	$(call stage,flow/tcl/2_scan.tcl)

$(FLOW_BUILD)/03_floorplan.odb: $(FLOW_BUILD)/02_scan.odb $(FLOW_STAMPS)/03_floorplan.sha
	$(call stage,flow/tcl/3_floorplan.tcl)

$(FLOW_BUILD)/04_grid.odb: $(FLOW_BUILD)/03_floorplan.odb $(FLOW_STAMPS)/04_grid.sha
	$(call stage,flow/tcl/4_grid.tcl)

$(FLOW_BUILD)/05_place.odb: $(FLOW_BUILD)/04_grid.odb $(FLOW_STAMPS)/05_place.sha
	$(call stage,flow/tcl/5_place.tcl)

$(FLOW_BUILD)/06_cts.odb: $(FLOW_BUILD)/05_place.odb $(FLOW_STAMPS)/06_cts.sha
	$(call stage,flow/tcl/6_cts.tcl)

$(FLOW_BUILD)/07_groute.odb: $(FLOW_BUILD)/06_cts.odb $(FLOW_STAMPS)/07_groute.sha
	$(call stage,flow/tcl/7_groute.tcl)

$(FLOW_BUILD)/08_route.odb: $(FLOW_BUILD)/07_groute.odb $(FLOW_STAMPS)/08_route.sha
	$(call stage,flow/tcl/8_droute.tcl)

$(FLOW_BUILD)/08_route.spef: $(FLOW_BUILD)/08_route.odb $(FLOW_STAMPS)/08_extract.sha
	$(call stage,flow/tcl/8_extract.tcl)

$(FLOW_BUILD)/08_eco.odb: $(FLOW_BUILD)/08_route.odb $(FLOW_BUILD)/08_route.spef $(FLOW_STAMPS)/08_eco.sha
	$(call stage,flow/tcl/8_eco.tcl)

$(FLOW_BUILD)/09_final.odb: $(FLOW_BUILD)/08_eco.odb $(FLOW_STAMPS)/09_final.sha
	$(call stage,flow/tcl/9_finish.tcl)

# GDS
# KLayout reads the DEF with the technology file that ORFS generates from the
# LEFs, and merges the cells' GDS. The SRAM macros have no GDS in the kit.
STREAM_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS = $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The GDS of the final database in folder $(1).
define write_gds
	@mkdir -p $(1)/klayout $(1)/logs
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(1)/klayout/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(1)/klayout/klayout.lyt \
		--lef-files $(1)/klayout/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) \
		--reference-dir $(1) \
		--map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map)
	set -o pipefail; GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=concealer \
		-rd in_def=$(1)/09_final.def \
		-rd in_files="$(STREAM_GDS)" \
		-rd seal_file="" \
		-rd out_file=$(1)/concealer.tmp.gds \
		-rd tech_file=$(1)/klayout/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
	mv $(1)/concealer.tmp.gds $(1)/concealer.gds
endef

$(FLOW_BUILD)/concealer.gds: $(FLOW_BUILD)/09_final.odb $(FLOW_STAMPS)/gds.sha
	$(call write_gds,$(FLOW_BUILD))

flow-synth: $(FLOW_BUILD)/01_synth.v
flow-scan: $(FLOW_BUILD)/02_scan.odb
flow-floorplan: $(FLOW_BUILD)/03_floorplan.odb
flow-grid: $(FLOW_BUILD)/04_grid.odb
flow-place: $(FLOW_BUILD)/05_place.odb
flow-cts: $(FLOW_BUILD)/06_cts.odb
flow-groute: $(FLOW_BUILD)/07_groute.odb
flow-route: $(FLOW_BUILD)/08_route.odb
flow-eco: $(FLOW_BUILD)/08_eco.odb
flow-final: $(FLOW_BUILD)/09_final.odb
flow-gds: $(FLOW_BUILD)/concealer.gds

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

# POWER SOURCES
# signoff/concealer.power.toml is generated from the grid database. The check
# holds the committed file to a fresh one.
power-sources: $(FLOW_BUILD)/04_grid.odb
	CHECK_DB=$< POWER_SOURCES=signoff/concealer.power.toml $(OPENROAD) scripts/write_power_sources.tcl

power-sources-check: $(FLOW_BUILD)/04_grid.odb
	CHECK_DB=$< POWER_SOURCES=$(FLOW_BUILD)/power_sources.toml $(OPENROAD) scripts/write_power_sources.tcl
	diff signoff/concealer.power.toml $(FLOW_BUILD)/power_sources.toml

flow-ci: flow-check power-sources-check flow-early

flow-image: $(FLOW_BUILD)/05_place.odb
	QT_QPA_PLATFORM=offscreen CHECK_DB=$< IMAGE=$(FLOW_BUILD)/placed_full.png $(OPENROAD) scripts/save_layout_image.tcl
	convert $(FLOW_BUILD)/placed_full.png -resize 700x700 -colors 64 runs/placed.png

# Cell counts at both accepted lane counts.
flow-cells:
	$(MAKE) -f flow/flow.mk flow-synth LANES=7
	$(MAKE) -f flow/flow.mk flow-synth LANES=8

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist and SDC, and a Liberty model and SPEF per corner.
VIEW_CORNERS = SS TT FF
$(FLOW_BUILD)/views/concealer_%.lib: $(FLOW_BUILD)/09_final.odb $(FLOW_STAMPS)/views.sha
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; VIEW_CORNER=$* $(OPENROAD) flow/tcl/10_views.tcl 2>&1 | tee $(FLOW_LOGS)/10_views_$*.log

flow-views: $(FLOW_BUILD)/concealer.gds $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/views/concealer_$(corner).lib)
	cp $(FLOW_BUILD)/concealer.gds $(FLOW_BUILD)/views/concealer.gds
	ls -l $(FLOW_BUILD)/views
