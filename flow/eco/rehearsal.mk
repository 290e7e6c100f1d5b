# ==================================================================
# rehearsal.mk    Rehearsal of a metal-only change on the spare layout
# ==================================================================

# The change is a patch on the RTL and the model, and a list of pin
# edits on the routed database of the spare-cell layout. Its RTL is
# synthesized as the flow variant rehearsal, so that equivalence has a
# netlist of that revision. Release 1.2 never reads any of it.
REHEARSAL_WORK    := $(PROJECT)/build/rehearsal
REHEARSAL_PATCH   := flow/eco/rehearsal.patch
REHEARSAL_EDITS   := $(PROJECT)/flow/eco/rehearsal.tcl
REHEARSAL_LAYOUT  := spare
REHEARSAL_VARIANT := spare_metal
REHEARSAL_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(REHEARSAL_VARIANT)
REHEARSAL_START    = $(FLOW_WORK)/results/asap7/vcq/$(REHEARSAL_LAYOUT)_vt
REHEARSAL_OUT     := $(PROJECT)/build/signoff/rehearsal

# Spares that the change puts to use, for the spare check
REHEARSAL_USED    := spare_revision_tie_0 $(shell sed -n 's/^set used_\(gate\|flop\) \([^ ]*\)$$/\2/p' flow/eco/rehearsal.tcl 2>/dev/null)

.PHONY: rehearsal-sources rehearsal-synth metal-eco rehearsal

rehearsal-sources:
	python3 scripts/rehearsal_design.py $(REHEARSAL_PATCH) $(REHEARSAL_WORK)

rehearsal-synth: rehearsal-sources
	$(MAKE) --no-print-directory synth FLOW_VARIANT=rehearsal \
	  VERILOG_FILES="$$(cat $(REHEARSAL_WORK)/verilog_files.txt)"

ORFS_METAL  = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(REHEARSAL_VARIANT),$(ORFS))
METAL_STAGE = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(REHEARSAL_RESULTS)" PREVIOUS_RESULTS="$(REHEARSAL_START)" METAL_EDITS=$(REHEARSAL_EDITS),$(subst ORFS="$(ORFS)",ORFS="$(ORFS_METAL)",$(STAGE)))))

metal-eco:
	$(METAL_STAGE) metaleco

# Sign-off of the changed layout in its own configuration, whose frozen
# section keeps the base layers of release 1.2, and the project's checks
# of clock, SRAM paths and spares on it
rehearsal: rehearsal-synth metal-eco
	status=0; \
	signoff run signoff/vcq_rehearsal.toml --out $(REHEARSAL_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in check-clock check-sram; do \
	  $(MAKE) --no-print-directory $$check DB=$(REHEARSAL_RESULTS)/6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory check-spares DB=$(REHEARSAL_RESULTS)/6_final.odb \
	  CHECKS_REVISION=$(REHEARSAL_WORK)/src/rtl/vcq_revision_pkg.sv SPARES_USED='$(REHEARSAL_USED)' || status=1; \
	exit $$status
