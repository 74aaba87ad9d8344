include flow/flow.mk

SIGNOFF_CONFIG = signoff/concealer.toml
SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

.PHONY: ci bench mutants coverage vectors vectors-check model-test signoff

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

# SIGN-OFF
signoff: flow-cts
	$(SIGNOFF)

# CI
# Function first, then the flow through placement, its own checks and the
# early sign-off of the placed database.
ci: model-test vectors-check bench mutants flow-ci
