# ==================================================================
# Makefile    Build targets of the VCQ block
# ==================================================================

PROJECT   := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

# A fixed thread count keeps runs repeatable.
NUM_CORES    := 8
FLOW_WORK    := $(PROJECT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(FLOW_VARIANT)

# The constraints are read from constraints/flow.sdc once it exists.
FLOW_SDC ?= $(firstword $(wildcard $(PROJECT)/constraints/flow.sdc) $(FLOW_WORK)/stub/flow.sdc)

# The platform overwrites DONT_USE_CELLS in its own config, so the list
# is given here. DFFHQx4 has no scan twin and must never be mapped.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
       PROJECT=$(PROJECT) \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       FLOW_SDC=$(FLOW_SDC) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

STAGE = ORFS="$(ORFS)" RESULTS="$(FLOW_RESULTS)" PROJECT=$(PROJECT) \
        FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS="$(NUM_CORES) $(DONT_USE_CELLS) $(VERILOG_FILES)" \
        $(PROJECT)/flow/stage.sh

export FLOW_HOME

.PHONY: all synth floorplan gplace place cts route final ci-flow model \
        check-floorplan check-flow test-checks picture clean-flow

all: place

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------

synth:
	$(STAGE) synth

floorplan: synth
	$(STAGE) floorplan

gplace: floorplan
	$(STAGE) gplace

place: gplace
	$(STAGE) place

cts route final:
	@echo "make $@: the clock tree, routing and final stages are not enabled yet; make place is the last stage" >&2
	@exit 1

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Both checks run in the flow's own environment, so they see its
# libraries, layers and settings.
CHECK_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

check-flow:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_flow.tcl CHECK_DB=$(CHECK_DB) RUN_LOG_NAME_STEM=check_flow

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl CHECK_DB=$(CHECK_DB) RUN_LOG_NAME_STEM=check_floorplan

# The floorplan check must refuse a database with a flipped macro.
test-checks:
	ORFS="$(ORFS)" $(PROJECT)/tests/check_floorplan_flipped.sh $(CHECK_DB)

# Picture of the placed block for runs/ and the README
picture:
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_RECTS=$(FLOW_WORK)/place.rects \
	  openroad -no_init -exit $(PROJECT)/scripts/layout_picture.tcl
	klayout -zz -rd rects=$(FLOW_WORK)/place.rects -rd png=$(PROJECT)/runs/place.png \
	  -r $(PROJECT)/scripts/layout_picture.py
	rm -f $(PROJECT)/runs/place.png.gds

ci-flow: gplace
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-floorplan

# ------------------------------------------------------------------
# Models
# ------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/vcq/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/logs/asap7/vcq/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/vcq/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/objects/asap7/vcq/$(FLOW_VARIANT)

# ------------------------------------------------------------------
# Test and check targets
# ------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
