# ==================================================================
# checks.mk    Project checks beside the sign-off command
# ==================================================================

CHECKS_WORK   := $(PROJECT)/build/checks
CHECKS_MODELS := $(CHECKS_WORK)/models
CHECKS_BIN    := scripts/checks
CHECKS_CASES  := tests/checks

# The latest database of the flow, and the synthesized netlist
CHECKS_DB    = $(lastword $(FLOW_RESULTS)/6_final.odb \
                 $(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
CHECKS_SYNTH = $(firstword $(wildcard $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/1_2_yosys.v) \
                 $(FLOW_RESULTS)/1_synth.v)

CHECKS_FAULTS = fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64

.PHONY: checks check-models check-vt check-xprop check-bist check-scan check-scan-ports \
        check-clock check-sram check-spares check-scripts-fail

CHECKS := check-vt check-xprop check-bist check-scan check-scan-ports check-clock check-sram \
          $(if $(LAYOUT_TAG),check-spares)

checks: $(CHECKS)

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

check-models: $(CHECKS_MODELS)/cells.v

$(CHECKS_MODELS)/cells.v: $(CHECKS_BIN)/cell_models.py $(CHECKS_CASES)/cell_seq_tb.v
	python3 $(CHECKS_BIN)/cell_models.py --out $(CHECKS_MODELS)

# ------------------------------------------------------------------
# Netlist and database checks
# ------------------------------------------------------------------

check-vt: DB ?= $(CHECKS_DB)
check-vt:
	python3 $(CHECKS_BIN)/vt_share.py $(DB)

# NETLIST=rtl runs the RTL, any other value a gate-level netlist.
check-xprop: NETLIST ?= rtl
check-xprop: $(CHECKS_MODELS)/cells.v
	python3 $(CHECKS_BIN)/gate_sim.py xprop --design $(NETLIST) --models $(CHECKS_MODELS) \
	  --out $(CHECKS_WORK)/xprop/$(basename $(notdir $(NETLIST)))

# A clean run, then one run for each macro type with a planted fault,
# which must set exactly the fail bits of that type's macros.
check-bist: NETLIST ?= $(CHECKS_SYNTH)
check-bist: $(CHECKS_MODELS)/cells.v
	python3 $(CHECKS_BIN)/gate_sim.py bist --design $(NETLIST) --models $(CHECKS_MODELS) \
	  --out $(CHECKS_WORK)/bist/$(basename $(notdir $(NETLIST)))/clean
	for fault in $(CHECKS_FAULTS); do \
	  python3 $(CHECKS_BIN)/gate_sim.py bist --design $(NETLIST) --models $(CHECKS_MODELS) \
	    --fault $$fault --out $(CHECKS_WORK)/bist/$(basename $(notdir $(NETLIST)))/$$fault || exit 1; \
	done

check-scan: DB ?= $(CHECKS_DB)
check-scan: $(CHECKS_MODELS)/cells.v
	$(CHECKS_BIN)/scan_check.sh $(DB) $(CHECKS_WORK)/scan/$(basename $(notdir $(DB))) $(CHECKS_MODELS)

# The proof behind the scan pins' multicycle window outside shift
CHECKS_SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

check-scan-ports: DB ?= $(CHECKS_DB)
check-scan-ports:
	CHECK_DB=$(DB) CHECK_LIB=$(CHECKS_SEQ_LIB) \
	  $(CHECKS_BIN)/openroad_check.sh SCANPORTS \
	  $(CHECKS_WORK)/scan_ports/$(basename $(notdir $(DB))).log $(CHECKS_BIN)/scan_ports.tcl

# One openroad session for each corner
check-clock: DB ?= $(CHECKS_DB)
check-clock:
	status=0; \
	for corner in SS FF; do \
	  CHECK_DB=$(DB) CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_WORK)/clock/$(basename $(notdir $(DB))) \
	    $(CHECKS_BIN)/openroad_check.sh CLOCK \
	    $(CHECKS_WORK)/clock/$(basename $(notdir $(DB)))/clock_$$corner.log \
	    $(CHECKS_BIN)/clock_tree.tcl || status=1; \
	done; \
	exit $$status

check-sram: DB ?= $(CHECKS_DB)
check-sram:
	CHECK_DB=$(DB) CHECK_CORNER=SS CHECK_OUT=$(CHECKS_WORK)/sram/$(basename $(notdir $(DB))) \
	  $(CHECKS_BIN)/openroad_check.sh SRAM \
	  $(CHECKS_WORK)/sram/$(basename $(notdir $(DB)))/sram_SS.log $(CHECKS_BIN)/sram_slack.tcl

# Spare clusters, and the revision on the ties against the RTL's.
# SPARES_USED lists the spares that a metal-only change put to use.
CHECKS_REVISION := rtl/vcq_revision_pkg.sv
SPARES_USED     ?=

check-spares: DB ?= $(CHECKS_DB)
check-spares:
	CHECK_DB=$(DB) CHECK_REVISION_PKG=$(CHECKS_REVISION) CHECK_SPARES_USED='$(SPARES_USED)' \
	  $(CHECKS_BIN)/openroad_check.sh SPARES \
	  $(CHECKS_WORK)/spares/$(basename $(notdir $(DB))).log $(CHECKS_BIN)/spares.tcl

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Every check must fail on its bad input, with its own message. The
# clock, SRAM and scan cases are made from the latest database.
CHECKS_FAIL   := $(CHECKS_WORK)/fail
CHECKS_EXPECT := $(CHECKS_CASES)/expect_fail.sh

check-scripts-fail: DB ?= $(CHECKS_DB)
check-scripts-fail: NETLIST ?= $(CHECKS_SYNTH)
check-scripts-fail: $(CHECKS_MODELS)/cells.v
	mkdir -p $(CHECKS_FAIL)
	$(CHECKS_EXPECT) 'VT FAIL SLVT share' \
	  python3 $(CHECKS_BIN)/vt_share.py $(CHECKS_CASES)/vt_heavy.v
	$(CHECKS_EXPECT) 'XPROP FAIL on' \
	  python3 $(CHECKS_BIN)/gate_sim.py xprop --design $(CHECKS_CASES)/xprop_unreset_vcq.v \
	  --models $(CHECKS_MODELS) --out $(CHECKS_FAIL)/xprop
	$(CHECKS_EXPECT) 'BIST FAIL on' \
	  python3 $(CHECKS_BIN)/gate_sim.py bist --design $(NETLIST) --models $(CHECKS_MODELS) \
	  --fault fakeram7_256x32 --expect 00000 --out $(CHECKS_FAIL)/bist
	$(CHECKS_EXPECT) 'SRAM FAIL [0-9]+ pin groups' \
	  env CHECK_DB=$(DB) CHECK_CORNER=SS CHECK_SDC=$(CHECKS_CASES)/sram_tight.sdc CHECK_OUT=$(CHECKS_FAIL)/sram \
	  $(CHECKS_BIN)/openroad_check.sh SRAM $(CHECKS_FAIL)/sram/sram_SS.log $(CHECKS_BIN)/sram_slack.tcl
	CHECK_DB=$(DB) CHECK_BAD_DB=$(CHECKS_FAIL)/clock_late.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_CASES)/clock_late_macro.tcl > $(CHECKS_FAIL)/clock_late.log 2>&1
	$(CHECKS_EXPECT) 'CLOCK (u_vsid_bank2.u_macro/clk .* FAIL|FAIL no clock tree)' \
	  env CHECK_DB=$(CHECKS_FAIL)/clock_late.odb CHECK_CORNER=SS CHECK_OUT=$(CHECKS_FAIL)/clock \
	  $(CHECKS_BIN)/openroad_check.sh CLOCK $(CHECKS_FAIL)/clock/clock_SS.log $(CHECKS_BIN)/clock_tree.tcl
	CHECK_DB=$(DB) CHECK_BAD_DB=$(CHECKS_FAIL)/scan_stuck.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_CASES)/scan_stuck_enable.tcl > $(CHECKS_FAIL)/scan_stuck.log 2>&1
	$(CHECKS_EXPECT) 'SCAN chain 9: .* FAIL' \
	  $(CHECKS_BIN)/scan_check.sh $(CHECKS_FAIL)/scan_stuck.odb $(CHECKS_FAIL)/scan $(CHECKS_MODELS)
	$(CHECKS_EXPECT) 'CHAINS FAIL chain 0 ends in .* no stitched chains' \
	  $(CHECKS_BIN)/scan_check.sh $(FLOW_RESULTS)/2_floorplan.odb $(CHECKS_FAIL)/scan_unstitched $(CHECKS_MODELS)
	CHECK_DB=$(DB) CHECK_BAD_DB=$(CHECKS_FAIL)/scan_port.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_CASES)/scan_port_to_data.tcl > $(CHECKS_FAIL)/scan_port.log 2>&1
	$(CHECKS_EXPECT) 'SCANPORTS FAIL chain 3: scan_in also reaches' \
	  env CHECK_DB=$(CHECKS_FAIL)/scan_port.odb CHECK_LIB=$(CHECKS_SEQ_LIB) \
	  $(CHECKS_BIN)/openroad_check.sh SCANPORTS $(CHECKS_FAIL)/scan_port_check.log $(CHECKS_BIN)/scan_ports.tcl
	$(if $(LAYOUT_TAG),sed "s/METAL_REVISION = 8'h\(..\)/METAL_REVISION = 8'h5A/" $(CHECKS_REVISION) \
	  > $(CHECKS_FAIL)/revision_pkg.sv)
	$(if $(LAYOUT_TAG),$(CHECKS_EXPECT) 'SPARES FAIL .* revision 0x.... is not the RTL' \
	  env CHECK_DB=$(DB) CHECK_REVISION_PKG=$(CHECKS_FAIL)/revision_pkg.sv \
	  $(CHECKS_BIN)/openroad_check.sh SPARES $(CHECKS_FAIL)/spares.log $(CHECKS_BIN)/spares.tcl)

# ------------------------------------------------------------------
# Test record
# ------------------------------------------------------------------

# Excerpt of the gate-level memory test and scan shift that `make
# signoff` ran on the final netlist, written to runs/RUN_tests.rst.
# RUN names the run and COMMIT the flow commit that made the netlist.
.PHONY: records
records:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "records: give RUN=... and COMMIT=..."; exit 1; }
	python3 scripts/test_records.py --checks $(CHECKS_WORK) --name 6_final \
	  --run $(RUN) --commit $(COMMIT) --out runs/$(RUN)_tests.rst

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Scan hops with no cell between two registers, and how many of them
# join two clock-gate subtrees (the fast corner's closest hold paths)
.PHONY: scan-hops
scan-hops: DB ?= $(CHECKS_DB)
scan-hops:
	HOPS_DB=$(DB) openroad -no_init -no_splash -exit scripts/reports/scan_hops.tcl > $(CHECKS_WORK)/scan_hops.log 2>&1
	grep '^HOPS ' $(CHECKS_WORK)/scan_hops.log
