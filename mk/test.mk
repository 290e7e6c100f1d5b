# ==================================================================
# test.mk    Testbench, design rules and early sign-off targets
# ==================================================================

SIGNOFF_CONFIG := signoff/vcq.toml

.PHONY: test test-full early

# The CI test command: lock, design rules, testbench, coverage and mutants
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# Early sign-off of the constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb
