# ==================================================================
# views.mk    Hand-off views of the VCQ block and their checks
# ==================================================================

# The views are made from the final database that sign-off reads, and from its GDS and SPEF. VIEWS_RESULTS=$(FLOW_RESULTS)
# takes the base flow's instead. An empty VIEWS_SPEF estimates the wires
# from placement, for a database that is not routed yet, and then no
# SPEF view is written.
VIEWS_RESULTS ?= $(FINAL_RESULTS)
VIEWS_DB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF    ?= $(VIEWS_DB:.odb=.spef)

VIEWS_OUT     ?= build/views
VIEWS_WORK     = $(VIEWS_OUT)/work
VIEWS_BIN     := scripts/views
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_COMMIT  := views

VIEWS_CORNERS := ss tt ff
VIEWS_MODES   := func shift capture bist

# Liberty files of each corner, by the variables that hold them. The
# slow and fast lists are the flow's own, and the typical one takes the
# platform's TT libraries with the same macro views.
VIEWS_LIBS_ss := SLOW_LIB_FILES
VIEWS_LIBS_tt := TC_NLDM_LIB_FILES ADDITIONAL_LIBS
VIEWS_LIBS_ff := FAST_LIB_FILES

VIEWS_PLATFORM_VARIABLES := $(sort $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBS_$(corner)))) \
                            PLATFORM_DIR TECH_LEF SC_LEF FILL_CELLS TAP_CELL_NAME \
                            KLAYOUT_TECH_FILE MAX_ROUTING_LAYER

VIEWS_LIBERTY  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/vcq_$(corner).lib)
VIEWS_SDCS     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/vcq_$(mode).sdc)
VIEWS_SPEFS    := $(if $(VIEWS_SPEF),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/vcq_$(corner).spef))
VIEWS_FILES    := $(VIEWS_OUT)/vcq.gds $(VIEWS_OUT)/vcq.lef $(VIEWS_OUT)/vcq_pins.csv \
                  $(VIEWS_OUT)/vcq.v $(VIEWS_OUT)/vcq_physical.v $(VIEWS_OUT)/vcq_scan.csv \
                  $(VIEWS_LIBERTY) $(VIEWS_SDCS) $(VIEWS_SPEFS)

VIEWS_SESSION  = timeout 3600 openroad -no_init -no_splash -exit
VIEWS_SETTINGS = VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_WORK=$(VIEWS_WORK) \
                 VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF)

# A session's log stays in the work folder, and its view is removed
# when it fails, so that make does not take a partial file as built.
define views_run
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_SETTINGS) $(1) $(VIEWS_SESSION) $(2) > $(3) 2>&1 || \
	  { tail -n 20 $(3); rm -f $@; exit 1; }
	grep '^VIEWS ' $(3)
endef

.PHONY: views views-commit check-views check-views-arcs check-views-pins check-views-top check-views-lef \
        check-views-fail check-views-top-fail $(addprefix check-views-arcs-,$(VIEWS_CORNERS))

views: $(VIEWS_FILES)

# The views are built after the ECO round and before sign-off, whose
# rebuilt check compares them with the committed copies. Their checks
# join the project's.
signoff: .WAIT views
CHECKS += check-views

# ------------------------------------------------------------------
# Platform and constraints
# ------------------------------------------------------------------

$(VIEWS_WORK)/platform.tcl: flow/config.mk mk/views.mk
	mkdir -p $(@D)
	$(ORFS) $(addprefix print-,$(VIEWS_PLATFORM_VARIABLES)) \
	  | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/set platform(\1) {\2}/p' > $@
	test $$(grep -c '^set platform' $@) -eq $(words $(VIEWS_PLATFORM_VARIABLES))

# The timing views are written from the functional constraints without
# the input driving cell, which write_timing_model would add to every
# arc. Sign-off keeps reading constraints/ unchanged.
$(VIEWS_WORK)/func_views.sdc: constraints/func.sdc constraints/common/environment.tcl
	mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell ' constraints/common/environment.tcl) -eq 1
	sed '/^set_driving_cell /d' constraints/common/environment.tcl > $(VIEWS_WORK)/environment.tcl
	sed 's#^source constraints/common/environment.tcl$$#source $(VIEWS_WORK)/environment.tcl#' \
	  constraints/func.sdc > $@
	grep -q '^source $(VIEWS_WORK)/environment.tcl$$' $@

# ------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------

$(VIEWS_OUT)/vcq.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/vcq_%.spef: $(VIEWS_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/vcq.lef $(VIEWS_OUT)/vcq_pins.csv &: $(VIEWS_DB) $(VIEWS_WORK)/platform.tcl $(VIEWS_BIN)/abstract.tcl
	$(call views_run,VIEWS_LEF=$(VIEWS_OUT)/vcq.lef VIEWS_PINS=$(VIEWS_OUT)/vcq_pins.csv, \
	  $(VIEWS_BIN)/abstract.tcl,$(VIEWS_WORK)/abstract.log)

# ------------------------------------------------------------------
# Netlists and scan
# ------------------------------------------------------------------

$(VIEWS_OUT)/vcq.v $(VIEWS_OUT)/vcq_physical.v &: $(VIEWS_DB) $(VIEWS_WORK)/platform.tcl $(VIEWS_BIN)/netlist.tcl
	$(call views_run,VIEWS_NETLIST=$(VIEWS_OUT)/vcq.v VIEWS_PHYSICAL=$(VIEWS_OUT)/vcq_physical.v, \
	  $(VIEWS_BIN)/netlist.tcl,$(VIEWS_WORK)/netlist.log)

$(VIEWS_OUT)/vcq_scan.csv: $(VIEWS_DB) $(VIEWS_BIN)/scan_chains.tcl flow/tcl/setup.tcl
	$(call views_run,VIEWS_SCAN=$@,$(VIEWS_BIN)/scan_chains.tcl,$(VIEWS_WORK)/scan.log)

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# One session for each corner, with only that corner's libraries read
$(VIEWS_OUT)/vcq_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_WORK)/func_views.sdc \
                        $(VIEWS_WORK)/platform.tcl $(VIEWS_BIN)/load.tcl $(VIEWS_BIN)/liberty.tcl
	$(call views_run,VIEWS_CORNER=$* VIEWS_LIBS='$(VIEWS_LIBS_$*)' \
	  VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc VIEWS_OUTPUT=$@, \
	  $(VIEWS_BIN)/liberty.tcl,$(VIEWS_WORK)/liberty_$*.log)

# Each mode as the tool applies it at the slow corner
$(VIEWS_OUT)/vcq_%.sdc: constraints/%.sdc $(wildcard constraints/common/*.tcl) $(VIEWS_DB) $(VIEWS_SPEF) \
                        $(VIEWS_WORK)/platform.tcl $(VIEWS_BIN)/load.tcl $(VIEWS_BIN)/mode_sdc.tcl
	$(call views_run,VIEWS_CORNER=ss VIEWS_LIBS='$(VIEWS_LIBS_ss)' VIEWS_SDC=$< VIEWS_OUTPUT=$@, \
	  $(VIEWS_BIN)/mode_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)

# ------------------------------------------------------------------
# Committed copies
# ------------------------------------------------------------------

# The LEF and Liberty views are committed once they are built from a
# signed-off final database; sign-off compares them with a rebuild.
views-commit: $(VIEWS_OUT)/vcq.lef $(VIEWS_LIBERTY)
	mkdir -p $(VIEWS_COMMIT)
	cp $^ $(VIEWS_COMMIT)/

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

VIEWS_CHECK        = $(VIEWS_OUT)/check
VIEWS_TOLERANCE    = 3.0
VIEWS_SUPPLY_LAYER = M9

check-views: check-views-arcs check-views-pins check-views-top check-views-lef check-views-fail

# Boundary arcs of each timing view against the block's own timing at
# that corner, without derates and input driving cells
VIEWS_ARCS_CHECKS := $(addprefix check-views-arcs-,$(VIEWS_CORNERS))

check-views-arcs: $(VIEWS_ARCS_CHECKS)

$(VIEWS_ARCS_CHECKS): check-views-arcs-%: $(VIEWS_OUT)/vcq_%.lib $(VIEWS_WORK)/func_views.sdc \
                      $(VIEWS_BIN)/arcs_reference.tcl $(VIEWS_BIN)/check_arcs.sh $(VIEWS_BIN)/check_arcs.py
	$(VIEWS_SETTINGS) VIEWS_LIBS='$(VIEWS_LIBS_$*)' VIEWS_SDC=$(VIEWS_WORK)/func_views.sdc \
	  VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) $(VIEWS_BIN)/check_arcs.sh $* $< $(VIEWS_CHECK)/arcs

check-views-pins: $(VIEWS_OUT)/vcq.lef $(VIEWS_OUT)/vcq.gds $(VIEWS_WORK)/platform.tcl $(VIEWS_BIN)/check_pins.py
	$(VIEWS_PYTHON) $(VIEWS_BIN)/check_pins.py --lef $(VIEWS_OUT)/vcq.lef --gds $(VIEWS_OUT)/vcq.gds \
	  --platform $(VIEWS_WORK)/platform.tcl --interface doc/interface.rst --specification doc/vcq.rst \
	  --supply-layer $(VIEWS_SUPPLY_LAYER)

# The outline, signal pins and supply straps against the LEF of a
# release, taken from its commit (release 1.1 by default)
VIEWS_RELEASE ?= 9d32b7c

check-views-lef: $(VIEWS_OUT)/vcq.lef $(VIEWS_BIN)/compare_lef.py
	mkdir -p $(VIEWS_CHECK)/lef
	git show $(VIEWS_RELEASE):views/vcq.lef > $(VIEWS_CHECK)/lef/release.lef
	python3 $(VIEWS_BIN)/compare_lef.py $(VIEWS_CHECK)/lef/release.lef $(VIEWS_OUT)/vcq.lef

# Two copies, one mirrored, on track in a test top and timed at every
# corner from the views alone, at the specification's port budgets and
# margins
check-views-top: $(VIEWS_OUT)/vcq.lef $(VIEWS_LIBERTY) $(VIEWS_BIN)/top.tcl tests/cases/views_top.v \
                 tests/cases/views_top.sdc
	VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_LEF=$(VIEWS_OUT)/vcq.lef \
	  VIEWS_LIBERTY='$(VIEWS_LIBERTY)' VIEWS_CHECK=$(VIEWS_CHECK)/top \
	  scripts/checks/openroad_check.sh TOP $(VIEWS_CHECK)/top/top.log $(VIEWS_BIN)/top.tcl

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each views check must fail on its bad input: the typical view taken
# for the slow one, a LEF pin turned to a vertical layer on the west
# edge, a LEF pin moved off its track, and a timing view with one arc
# made slower. The timing view session must refuse constraints that
# still set a driving cell.
VIEWS_FAIL   = $(VIEWS_CHECK)/fail
VIEWS_EXPECT = tests/checks/expect_fail.sh
VIEWS_SLOW   = tests/checks/slow_arc.sh

check-views-fail: check-views-arcs-ss check-views-top-fail $(VIEWS_OUT)/vcq.lef $(VIEWS_OUT)/vcq.gds \
                  $(VIEWS_LIBERTY)
	mkdir -p $(VIEWS_FAIL)
	$(VIEWS_EXPECT) 'ARCS FAIL SS' \
	  python3 $(VIEWS_BIN)/check_arcs.py --corner ss --liberty $(VIEWS_OUT)/vcq_tt.lib \
	  --reference $(VIEWS_CHECK)/arcs/reference_ss.csv --report $(VIEWS_FAIL)/arcs_tt_as_ss.txt
	sed '/^  PIN in_valid$$/,/^  END in_valid$$/s/LAYER M4 ;/LAYER M5 ;/' $(VIEWS_OUT)/vcq.lef \
	  > $(VIEWS_FAIL)/vertical_pin.lef
	$(VIEWS_EXPECT) 'PINS in_valid: LEF pin on M5 \(vertical\) at the west edge' \
	  $(VIEWS_PYTHON) $(VIEWS_BIN)/check_pins.py --lef $(VIEWS_FAIL)/vertical_pin.lef \
	  --gds $(VIEWS_OUT)/vcq.gds --platform $(VIEWS_WORK)/platform.tcl --interface doc/interface.rst \
	  --specification doc/vcq.rst --supply-layer $(VIEWS_SUPPLY_LAYER)
	awk '/^  PIN in_valid$$/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.024; $$5 += 0.024 } \
	  /^  END in_valid$$/ { moved = 0 } { print }' $(VIEWS_OUT)/vcq.lef > $(VIEWS_FAIL)/off_track.lef
	$(VIEWS_EXPECT) 'TOP FAIL u_west cannot be placed R0 with its pins on track' \
	  env VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_LEF=$(VIEWS_FAIL)/off_track.lef \
	  VIEWS_LIBERTY='$(VIEWS_LIBERTY)' VIEWS_CHECK=$(VIEWS_FAIL)/top \
	  scripts/checks/openroad_check.sh TOP $(VIEWS_FAIL)/top/top.log $(VIEWS_BIN)/top.tcl
	sed '0,/RECT /s/RECT  *\([0-9.]*\) /RECT  0.000 /' $(VIEWS_OUT)/vcq.lef > $(VIEWS_FAIL)/moved_pin.lef
	$(VIEWS_EXPECT) 'LEF FAIL 1 differences' \
	  python3 $(VIEWS_BIN)/compare_lef.py $(VIEWS_OUT)/vcq.lef $(VIEWS_FAIL)/moved_pin.lef
	$(VIEWS_EXPECT) 'VIEWS FAIL the views constraints .* still set a driving cell' \
	  env $(VIEWS_SETTINGS) VIEWS_CORNER=ss VIEWS_LIBS='$(VIEWS_LIBS_ss)' VIEWS_SDC=constraints/func.sdc \
	  VIEWS_OUTPUT=$(VIEWS_FAIL)/vcq_ss_driven.lib $(VIEWS_SESSION) $(VIEWS_BIN)/liberty.tcl

# The top check must fail on a slower arc at either margin: in_full[63]
# 300 ps late at SS misses setup, and the hold of reg_wdata[29] 18 ps
# longer at FF leaves a positive slack under the 5 ps hold margin. The
# delays are sized to the views of the signed-off layout, where the test
# top gives in_full[63] 229.5 ps of setup slack at SS and reg_wdata[29]
# 20.9 ps of hold slack at FF (release 1.1's views needed 100 and 15 ps).
# A layout whose slack there moves can make this check fail until they are
# sized again.
# Arguments: corner, pin, timing type, table, delay in ps, folder and
# the expected message.
define views_slow_top
	$(VIEWS_SLOW) $(VIEWS_OUT)/vcq_$(1).lib '$(2)' $(3) $(4) $(5) $(VIEWS_FAIL)/$(6)/vcq_$(1).lib
	$(VIEWS_EXPECT) '$(7)' \
	  env VIEWS_PLATFORM=$(VIEWS_WORK)/platform.tcl VIEWS_LEF=$(VIEWS_OUT)/vcq.lef \
	  VIEWS_LIBERTY='$(patsubst $(VIEWS_OUT)/vcq_$(1).lib,$(VIEWS_FAIL)/$(6)/vcq_$(1).lib,$(VIEWS_LIBERTY))' \
	  VIEWS_CHECK=$(VIEWS_FAIL)/$(6) \
	  scripts/checks/openroad_check.sh TOP $(VIEWS_FAIL)/$(6)/top.log $(VIEWS_BIN)/top.tcl
endef

VIEWS_SLOW_SETUP = TOP FAIL SS setup slack -[0-9.]+ ps below 0\.0 ps from u_(west|east)/in_full\[63\]
VIEWS_SLOW_HOLD  = TOP FAIL FF hold slack [0-9.]+ ps below 5\.0 ps from (west|east)_reg_wdata\[29\]

check-views-top-fail: $(VIEWS_OUT)/vcq.lef $(VIEWS_LIBERTY) $(VIEWS_BIN)/top.tcl tests/cases/views_top.v \
                      tests/cases/views_top.sdc $(VIEWS_SLOW)
	$(call views_slow_top,ss,in_full[63],rising_edge,cell_rise,300,slow_setup,$(VIEWS_SLOW_SETUP))
	$(call views_slow_top,ff,reg_wdata[29],hold_rising,fall_constraint,18,slow_hold,$(VIEWS_SLOW_HOLD))
