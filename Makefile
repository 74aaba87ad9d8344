include flow/flow.mk
include flow/eco14.mk
include flow/views.mk
include scripts/checks.mk

SIGNOFF_CONFIG = signoff/concealer.toml
SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

.PHONY: ci bench mutants coverage vectors vectors-check model-test signoff own-checks routed-image

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# MODEL AND VECTORS
model-test:
	python3 -m unittest discover -s model

vectors:
	python3 model/gen_cases.py

# The committed vectors must be what the generator writes today.
vectors-check:
	rm -rf build/vectors
	python3 model/gen_cases.py --out build/vectors
	diff -r tests/cases build/vectors

# OWN CHECKS
# What signoff does not measure, on release 1.4's routed database.
FINAL_DB = $(ECO_BUILD)/09_final.odb

# Each check is a target of its own, so that make -k runs every one of them
# after a failure.
.PHONY: own-floorplan own-cells own-clock-tree clock-groute
own-checks: own-floorplan own-cells own-clock-tree scan-shift reset-xcheck netlist-bist capture-gate

own-floorplan: $(FINAL_DB)
	CHECK_STAGE=routed CHECK_DB=$(FINAL_DB) $(ECO_OPENROAD) scripts/check_floorplan.tcl

own-cells: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(ECO_OPENROAD) scripts/report_cells.tcl

own-clock-tree: $(FINAL_DB)
	CHECK_DB=$(FINAL_DB) $(ECO_OPENROAD) scripts/report_clock_tree_routed.tcl

# Insertion and skew of the tree stage's database on global-route wires,
# for comparing trees before routing them.
clock-groute: $(FLOW_BUILD)/06_cts.odb
	CHECK_DB=$< $(OPENROAD) scripts/report_clock_tree_groute.tcl

# The routed layout picture in runs/, from the final database.
routed-image: $(FINAL_DB)
	QT_QPA_PLATFORM=offscreen CHECK_DB=$< IMAGE=$(ECO_BUILD)/routed_full.png $(ECO_OPENROAD) scripts/save_layout_image.tcl
	convert $(ECO_BUILD)/routed_full.png -resize 700x700 -colors 64 runs/routed.png

# SIGN-OFF
# Sign-off reads release 1.4's synthesis, final database, GDS and views, so
# all four are built first. Then the own checks (FLOW_THREADS threads) and
# `signoff run` (SIGNOFF_THREADS threads) go side by side. Both run to the
# end, and either failing fails the target.
signoff: eco-synth eco-gds eco-views
	$(MAKE) -k -j 2 --output-sync=target signoff-own signoff-tool

.PHONY: signoff-own signoff-tool
signoff-own:
	$(MAKE) -k own-checks

signoff-tool:
	$(SIGNOFF)

# CI
# Two branches side by side: function (model, vectors, bench, mutants,
# coverage), and
# the flow through a quick placement in a build folder of its own, with its
# checks and the early sign-off of the placed database. The quick placement
# (flow/tcl/5_place.tcl) is neither timing- nor routability-driven and skips
# repair; `make flow-place` runs the full one.
ci:
	$(MAKE) --output-sync=target -j 2 ci-function ci-flow

.PHONY: ci-function ci-flow
ci-function:
	$(MAKE) -j 1 model-test vectors-check bench mutants coverage

ci-flow:
	$(MAKE) -j 1 flow-ci FLOW_BUILD=build/flow_ci FLOW_RTL=worktree PLACE_EFFORT=quick
