include flow/flow.mk
include scripts/checks.mk

SIGNOFF_CONFIG = signoff/concealer.toml
SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

.PHONY: ci bench mutants coverage vectors vectors-check model-test signoff own-checks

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
# What signoff does not measure, on the routed database.
FINAL_DB = $(FLOW_BUILD)/09_final.odb

own-checks: $(FINAL_DB)
	CHECK_STAGE=routed CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/report_cells.tcl
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/report_clock_tree_routed.tcl
	$(MAKE) scan-shift reset-xcheck netlist-bist DB=$(FINAL_DB)

# SIGN-OFF
# Both run to the end, and either failing fails the target.
signoff: flow-gds
	status=0; $(MAKE) -k own-checks || status=1; $(SIGNOFF) || status=1; exit $$status

# CI
# Function first, then the flow through placement, its own checks and the
# early sign-off of the placed database.
ci: model-test vectors-check bench mutants flow-ci
