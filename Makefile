# Six containers fill the 1,434-cycle ODU4 frame; the RTL refuses any other count
CONTAINERS := 6

include flow/flow.mk

# TESTS
# The CI entry: model tests, the bench through sign-off, then the flow through
# global placement with the early sign-off and the floorplan check
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

.PHONY: test test-parts model-test function rtl-checks

# The bench run and the flow share no file, so they run side by side, each
# target's output kept together
test:
	$(MAKE) -j4 --output-sync=target test-parts

test-parts: model-test function rtl-checks ci-flow

model-test:
	/usr/bin/python3 -m pytest -q tests

function:
	signoff run -j 6 signoff/hob_slice.toml --only $(SIGNOFF_FUNCTION) --out build/signoff-function

# Four-state reset run, the switchover of the RTL clock mux and the exclusion proof of its
# enable chains, each with its failing case
rtl-checks: $(CHECKS_DIR)/four_state.txt check-four-state-bad check-switch-bad $(CHECKS_DIR)/mux_exclusion.txt check-mux-exclusion-bad
	/usr/bin/python3 scripts/switch_sim.py --only rtl --out $(CHECKS_DIR)/switch_rtl

# SIGN-OFF
# Rebuilds the design to GDS and its hand-off views, runs sign-off and every own check
# of the targets that sign-off does not measure, and fails if any of them fails.
.PHONY: signoff own-checks bad-checks

# The own checks read only the flow's views, so they run beside the sign-off run.
# Only the line that names $(MAKE) runs under make -n, so the sign-off run has
# a line of its own and leaves its exit status in a file. Sign-off compares the routed
# block with the synthesis of the present RTL (files.synth), which the stages, placed
# from the base RTL's synthesis, do not build.
signoff: synth gds views defs routed
	@rm -f build/signoff.status; \
	(signoff run -j 8 signoff/hob_slice.toml --record --out build/signoff > build/signoff.out 2>&1; \
	echo $$? > build/signoff.status) &
	@$(MAKE) -k -j3 own-checks bad-checks; echo $$? > build/own-checks.status
	@while [ ! -s build/signoff.status ]; do sleep 30; done; \
	grep "^PASS\|^FAIL\|^ERROR\|^OPEN\|^SIGNOFF" build/signoff.out; \
	test "$$(cat build/signoff.status)" = 0 && test "$$(cat build/own-checks.status)" = 0

own-checks: $(OWN_CHECKS)

bad-checks: $(BAD_CHECKS)
