# Built at four containers, the count nearest the planned size (see runs/)
CONTAINERS ?= 4

include flow/flow.mk

# TESTS
# The CI entry: model tests, the bench through sign-off, then the flow through
# global placement with the early sign-off and the floorplan check
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test model-test function

test: model-test function ci-flow

model-test:
	/usr/bin/python3 -m pytest -q tests

function:
	signoff run -j 6 signoff/hob_slice.toml --only $(SIGNOFF_FUNCTION) --out build/signoff-function
