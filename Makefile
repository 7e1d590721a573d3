SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/quay_nms.toml
VARIANT ?= base
JOBS ?= 8

.PHONY: all test model-test unit xcheck function early check-floorplan signoff signoff-resume check-signoff-resume views clean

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
# its own ECO, the whole sign-off of each (recorded), the project's own checks on each, and the hand-off views.
# It takes six to seven hours and runs outside CI; scripts/signoff.sh gives the order of its stages and their
# thread counts, and writes a log a stage under build/signoff_logs. A failing build stops its outline; every
# check of a built outline runs, and the command fails if any of them fails. signoff-resume continues a stopped
# run in the same build folder, keeping each stage whose committed build inputs (scripts/signoff.sh names them)
# are unchanged; the ECO scripts count only for the ECO stages.
OWN_LAYOUT_CHECKS = check-layout clock-tree-report check-feed-points density-report scan-shift
signoff:
	MAKE="$(MAKE)" OWN_LAYOUT_CHECKS="$(OWN_LAYOUT_CHECKS)" bash scripts/signoff.sh

signoff-resume:
	SIGNOFF_RESUME=1 MAKE="$(MAKE)" OWN_LAYOUT_CHECKS="$(OWN_LAYOUT_CHECKS)" bash scripts/signoff.sh

check-signoff-resume:
	bash tests/checks/run_signoff_resume.sh

# CONTINUOUS INTEGRATION

test:
	bash .ci/run

clean:
	rm -rf build/*
