# ==================================================================
# Makefile    Build targets of the VCQ block
# ==================================================================

PROJECT   := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

# A fixed thread count keeps runs repeatable. Detailed routing has a
# count of its own: its first iterations scale with threads, and the
# machine has 15 cores, of which three stay free for the checks.
NUM_CORES    := 8
ROUTE_CORES  := 12
FLOW_WORK    := $(PROJECT)/build/flow

# Layouts: base is release 1.1, with no spare cells; spare is release
# 1.2, with spare cells and the revision's spare ties. Each has its own
# ECO round and Vt swap (eco and vt for base, spare_eco and spare_vt).
FLOW_VARIANT ?= base
LAYOUT_TAG    = $(if $(filter base,$(FLOW_VARIANT)),,$(FLOW_VARIANT)_)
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

.PHONY: all synth floorplan gplace place cts grt route final eco-place eco eco2-place eco2 vt holdfix holdfix2 pinfix signoff ci-flow model \
        check-floorplan check-flow test-checks pictures picture route-picture \
        congestion-picture clock-picture clean-flow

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

cts: place
	$(STAGE) cts

# Detailed routing starts only from a global route without overflow,
# since the global router stops on one.
grt: cts
	$(STAGE) grt

route: grt
	$(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(STAGE))) route

final: route
	$(STAGE) final

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# A repair round on the final database, written as a flow variant of
# its own. The final report and the GDS are then made from it there.
# The router of the round runs on the route stage's threads.
ECO_VARIANT := $(LAYOUT_TAG)eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(ECO_VARIANT)
ORFS_ECO     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

# The round is two stages: the repair, which writes the placed database
# (ecoplace), and its route (eco).
ECO_STAGE = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(ECO_RESULTS)" PREVIOUS_RESULTS="$(FLOW_RESULTS)",$(subst ORFS="$(ORFS)",ORFS="$(ORFS_ECO)",$(STAGE)))))

eco-place: final
	$(ECO_STAGE) ecoplace

eco: eco-place
	$(ECO_STAGE) eco

# A second round repairs on the extracted wires of the first round's
# routed database. A round's new route moves the wires of the nets that
# it changed, and its repair sees only their estimate: in r23 setup at
# SS was +15.5 ps estimated and -47.8 ps extracted. In the second round
# those nets keep their guides, and only its own few changes move.
ECO2_VARIANT := $(LAYOUT_TAG)eco2
ECO2_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(ECO2_VARIANT)
ORFS_ECO2     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO2_VARIANT),$(ORFS))
ECO2_STAGE = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(ECO2_RESULTS)" PREVIOUS_RESULTS="$(ECO_RESULTS)",$(subst ORFS="$(ORFS)",ORFS="$(ORFS_ECO2)",$(STAGE)))))

eco2-place: eco
	$(ECO2_STAGE) ecoplace

eco2: eco2-place
	$(ECO2_STAGE) eco

# ------------------------------------------------------------------
# Vt swap
# ------------------------------------------------------------------

# Cells on the paths that still miss after the first ECO round take
# another Vt of the same cell, on its routed database. The swap moves
# no pin and no wire, so no route follows: the stage writes the swapped
# database, and the final report and the GDS are made from it. The
# second round of run r25 missed hold by 32.0 ps at FF (the first, r24,
# by 12.2 ps), since a split of a buffer near the root moved the arrival
# of half the tree (runs/r25_eco.rst), so the swap follows the first.
VT_VARIANT := $(LAYOUT_TAG)vt
VT_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(VT_VARIANT)
ORFS_VT     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(VT_VARIANT),$(ORFS))
VT_STAGE    = $(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(VT_RESULTS)" PREVIOUS_RESULTS="$(ECO_RESULTS)",$(subst ORFS="$(ORFS)",ORFS="$(ORFS_VT)",$(STAGE)))

vt: eco
	$(VT_STAGE) vtswap

# ------------------------------------------------------------------
# Hold fix
# ------------------------------------------------------------------

# On the Vt swap's routed database: late flops moved to a nearer leaf of
# their clock gate, far flop groups given a leaf buffer of their own,
# delay cells at the register pins below the hold target, and an
# incremental route of the nets that changed (flow/tcl/hold_fix.tcl).
HOLD_VARIANT := $(LAYOUT_TAG)hold
HOLD_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(HOLD_VARIANT)
ORFS_HOLD     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(HOLD_VARIANT),$(ORFS))
HOLD_STAGE    = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(HOLD_RESULTS)" PREVIOUS_RESULTS="$(VT_RESULTS)",$(subst ORFS="$(ORFS)",ORFS="$(ORFS_HOLD)",$(STAGE)))))

holdfix: vt
	$(HOLD_STAGE) holdfix

# The same fix once more, on the first pass's routed and extracted
# database: the clock changes of the first pass are timed there on their
# routed wires, and the hold that they cost is mended.
HOLD2_VARIANT := $(LAYOUT_TAG)hold2
HOLD2_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(HOLD2_VARIANT)
ORFS_HOLD2     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(HOLD2_VARIANT),$(ORFS))
HOLD2_STAGE    = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(HOLD2_RESULTS)" PREVIOUS_RESULTS="$(HOLD_RESULTS)",$(subst ORFS="$(ORFS)",ORFS="$(ORFS_HOLD2)",$(STAGE)))))

holdfix2: holdfix
	$(HOLD2_STAGE) holdfix

# ------------------------------------------------------------------
# Pin positions
# ------------------------------------------------------------------

# On the second hold-fix pass's database: every signal pin is put back at
# its position in the LEF abstract of release 1.1, which the chip routes
# to, and the nets of the moved pins are routed again
# (flow/tcl/pin_fix.tcl). The base flow's pin placer follows the
# placement, so a new layout moves the pins. The LEF is taken from the
# release commit (VIEWS_RELEASE); the stage runs again only when its
# content changes.
PINS_VARIANT := $(LAYOUT_TAG)pins
PINS_RESULTS  = $(FLOW_WORK)/results/asap7/vcq/$(PINS_VARIANT)
PINS_LEF      = $(FLOW_WORK)/pins/release.lef
ORFS_PINS     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(PINS_VARIANT),$(ORFS))
PINS_STAGE    = $(subst NUM_CORES=$(NUM_CORES) ,NUM_CORES=$(ROUTE_CORES) ,$(subst FLOW_SETTINGS="$(NUM_CORES) ,FLOW_SETTINGS="$(ROUTE_CORES) ,$(subst RESULTS="$(FLOW_RESULTS)",RESULTS="$(PINS_RESULTS)" PREVIOUS_RESULTS="$(HOLD2_RESULTS)" PIN_LEF=$(PINS_LEF),$(subst ORFS="$(ORFS)",ORFS="$(ORFS_PINS)",$(STAGE)))))

pinfix: holdfix2
	mkdir -p $(dir $(PINS_LEF))
	git show $(VIEWS_RELEASE):views/vcq.lef > $(PINS_LEF).new
	grep -q '^ *SIZE ' $(PINS_LEF).new
	mv $(PINS_LEF).new $(PINS_LEF)
	$(PINS_STAGE) pinfix

# The database that sign-off, the checks and the views read
FINAL_RESULTS = $(PINS_RESULTS)

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Every stage is rebuilt where its inputs changed, the first ECO round,
# the Vt swap, both passes of the hold fix and the pin stage included, then the whole sign-off runs in its own folder on that
# round's database, then each of the project's checks. The checks run even when
# sign-off or another check fails, and any failure fails the target. The gate-level checks simulate the routed netlist; the
# four-state check runs on the RTL as well.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that
# moves the figures.
SIGNOFF_OUT   := $(PROJECT)/build/signoff/full$(if $(LAYOUT_TAG),-$(FLOW_VARIANT))
SIGNOFF_FLAGS ?=
SIGNOFF_VARS   = -D synth=$(FLOW_VARIANT) -D final=$(PINS_VARIANT)

signoff: pinfix
	status=0; \
	signoff run signoff/vcq.toml $(SIGNOFF_VARS) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_RESULTS)/6_final.v DB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	done; \
	$(MAKE) --no-print-directory check-xprop NETLIST=rtl || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_RESULTS)/6_final.odb \
	  FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb || status=1; \
	exit $$status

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

ci-flow: gplace
	$(MAKE) --no-print-directory check-flow
	$(MAKE) --no-print-directory check-floorplan

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

# OpenROAD writes the shapes of a database to a text file, and KLayout
# draws them with Qt, which needs no display in offscreen mode. The
# routed picture takes the latest routed database, or the global
# route's until detailed routing has run. ROUTE_GDS=FILE draws the
# metals of a GDS instead of the database's wires.
PICTURE_WORK ?= $(PROJECT)/build/picture
ROUTE_DB     ?= $(lastword $(wildcard $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_final.odb))
ROUTE_GDS    ?=

picture_data = mkdir -p $(PICTURE_WORK) && \
  PICTURE_DB=$(1) PICTURE_VIEW=$(2) PICTURE_DATA=$(PICTURE_WORK)/$(2).txt \
  openroad -no_init -exit $(PROJECT)/scripts/layout_picture.tcl
picture_draw = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx \
  -rd data=$(PICTURE_WORK)/$(1).txt -rd png=$(PROJECT)/runs/$(2) $(3) \
  -r $(PROJECT)/scripts/layout_picture.py

pictures: picture route-picture congestion-picture clock-picture

picture:
	$(call picture_data,$(FLOW_RESULTS)/3_place.odb,place)
	$(call picture_draw,place,place.png)

route-picture:
	$(call picture_data,$(ROUTE_DB),route)
	$(call picture_draw,route,route.png,$(if $(ROUTE_GDS),-rd gds=$(ROUTE_GDS)))

congestion-picture:
	$(call picture_data,$(FLOW_RESULTS)/5_1_grt.odb,congestion)
	$(call picture_draw,congestion,grt_congestion.png)

clock-picture:
	$(call picture_data,$(FLOW_RESULTS)/4_cts.odb,clock)
	$(call picture_draw,clock,clock_tree.png)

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
