# sbvh_builder

SIGNOFF_CONFIG := signoff/sbvh_builder.toml
PYTHON ?= python3
LANES ?= $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' rtl/sbvh_builder.sv)

include flow/flow.mk
include scripts/checks.mk
include eco/eco2.mk

.PHONY: all ci model-test cases cases-check bench function early placed-def signoff release

all: place

# reference model self-test
model-test:
	$(PYTHON) model/test_model.py

# test cases from the model
cases:
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

# committed cases against a fresh generation
cases-check:
	rm -rf $(REPO)/build/cases-check
	$(PYTHON) model/gen_cases.py --lanes $(LANES) --out $(REPO)/build/cases-check
	diff -r tests/cases $(REPO)/build/cases-check

# the sign-off command on the sources: bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(REPO)/build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(REPO)/build/signoff/bench

# constraints and taps of the placed design
PLACED_DEF := $(RESULTS)/3_place.def

placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_place.odb $(REPO)/scripts/write_def.tcl
	SBVH_DB=$< SBVH_DEF=$@ $(call run_layout_script,$(REPO)/scripts/write_def.tcl,$(FLOW_BUILD)/write_def.log)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

ci: model-test cases-check function reset-check ci-flow spare-check early eco2-ci

# Rebuild release 1.3's layout from a clean checkout and check it against run
# 030, apply ECO 2 to it, build the views of the ECO's layout, run the ECO's
# whole sign-off configuration, then the project's own checks on the ECO's
# layout. Not part of CI.
signoff: ci-flow eco2-release-check eco2-final eco2-views
	@status=0; \
	signoff run $(ECO2_CONFIG) -j 8 --record --out $(REPO)/build/signoff/sbvh_builder_eco2 || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# The release bars, on the build that make signoff left. Run it after make signoff.
release:
	signoff run $(ECO2_CONFIG) -j 8 --release --out $(REPO)/build/signoff/release
