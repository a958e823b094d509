# ------------------------------------------------------------------------------
# Makefile : build, test and sign-off of Cataract-ARB
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
THREADS    ?= 4

.PHONY: all test model signoff clean-ci

all: feed-place top-floorplan

# Flow stages of each level
-include flow/arb_feed.mk
-include flow/arb_top.mk
-include flow/scan.mk
-include flow/metrics.mk
-include flow/handoff.mk
-include flow/formal.mk

# Tests run by CI
test:
	bash scripts/run_tests.sh

# Both levels to GDS, the sign-off command and the project's own checks,
# outside CI
signoff:
	bash scripts/signoff_all.sh

# Protocol models, outside CI
model:
	bash model/run_models.sh $(BUILD)/model

