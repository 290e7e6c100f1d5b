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

# Bump feed points of the static drop, from the power grid of the
# floorplan; the generated file is committed
.PHONY: power-sources
power-sources:
	POWER_DB=$(FLOW_RESULTS)/2_floorplan.odb POWER_OUT=signoff/vcq.power.toml \
	  openroad -no_init -no_splash -exit scripts/power_sources.tcl
