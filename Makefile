SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/quay_nms.toml
VARIANT ?= base
JOBS ?= 8

.PHONY: all test model-test unit xcheck function early check-floorplan signoff views clean

all: test

# FUNCTION

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

unit:
	@set -e; for script in tests/unit/run_*.sh; do echo "== $$script"; bash $$script; done

xcheck:
	bash tests/xcheck/run_xcheck.sh

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# FLOW

-include flow/flow.mk

# SIGN-OFF
# Every level from a clean checkout: the base to GDS with its ECO, the strip outline on the base's database with
# its own ECO, the whole sign-off of each, the project's own checks on each, and the hand-off views. It takes
# hours and runs outside CI. A failing build stops it; the checks of both outlines all run, and it fails if any
# of them fails.
SIGNOFF_JOBS ?= 12
OWN_LAYOUT_CHECKS = check-layout clock-tree-report check-feed-points density-report scan-shift

# The router and the placer give the same result only at the same thread count, so each stage runs at the
# count that made the recorded layouts (runs/runs.rst): the base at 8 with its router at 8, the ECOs at 12, the
# strip at 6 to its tree, 3 for global routing and 12 for its router.
signoff:
	$(MAKE) final FLOW_VARIANT=base NUM_CORES=8 ROUTE_CORES=8
	$(MAKE) eco FLOW_VARIANT=base NUM_CORES=12
	$(MAKE) strip-cts NUM_CORES=6
	$(MAKE) strip-global-route NUM_CORES=3
	$(MAKE) strip-final NUM_CORES=8 ROUTE_CORES=12
	$(MAKE) eco FLOW_VARIANT=strip NUM_CORES=12
	status=0; \
	$(MAKE) xcheck || status=1; \
	for variant in base strip; do \
	    $(MAKE) -k $(OWN_LAYOUT_CHECKS) FLOW_VARIANT=$$variant || status=1; \
	    signoff run signoff/quay_nms$$( [ $$variant = base ] || echo -$$variant ).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	    $(MAKE) views VARIANT=$$variant || status=1; \
	done; \
	$(MAKE) check-pin-order || status=1; \
	$(MAKE) check-bad-inputs || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION

test:
	bash .ci/run

clean:
	rm -rf build/*
