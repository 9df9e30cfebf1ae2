# Medano-FDE physical flow through placement

MEDANO_BUILD ?= build/medano
FLOW_THREADS ?= 8
FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_RESULTS = $(MEDANO_BUILD)/results/ihp-sg13g2/medano/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(MEDANO_BUILD)) NUM_CORES=$(FLOW_THREADS)
FLOW_SOURCES = $(wildcard flow/*.tcl) flow/config.mk constraints/medano.sdc

.PHONY: synth floorplan gplace place placed-odb gplaced-odb check-floorplan check-gplace check-floorplan-test flow-times

# Synthesis, with the netlist also where sign-off reads it
synth:
	mkdir -p $(MEDANO_BUILD)
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

# Floorplan, macros, pins, scan flops and grid. ORFS tracks the netlist but
# not the hooks, so a changed hook or setting starts the floorplan again.
floorplan: synth
	@if [ -f $(FLOW_RESULTS)/2_floorplan.odb ] && \
	    [ -n "$$(find $(FLOW_SOURCES) -newer $(FLOW_RESULTS)/2_floorplan.odb)" ]; then \
	  echo "floorplan: flow settings changed, starting the floorplan again"; \
	  $(ORFS) clean_floorplan clean_place; \
	fi
	$(ORFS) floorplan

# Global placement and scan stitching only, as CI runs it
gplace: floorplan
	$(ORFS) $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb

gplaced-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp.odb

# Floorplan, scan, supply and macro rules on the globally placed design
check-gplace:
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/config.mk CHECK_GLOBAL=1 \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit scripts/check_supply.tcl

# Global placement, scan stitching, repair and legal placement
place: floorplan
	$(ORFS) place

placed-odb:
	@echo $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a database with CS0 turned and on settings
# with another core area
CHECK_TEST = $(MEDANO_BUILD)/check-test
check-floorplan-test:
	mkdir -p $(CHECK_TEST)
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; [[ord::get_db_block] findInst u_cs0/u_macro] setPlacementStatus PLACED; [[ord::get_db_block] findInst u_cs0/u_macro] setOrient R0; write_db $(CHECK_TEST)/turned.odb' \
	  > $(CHECK_TEST)/turn.tcl
	openroad -no_init -exit $(CHECK_TEST)/turn.tcl > $(CHECK_TEST)/turn.log
	awk '/^export CORE_AREA/ {$$6 = $$6 * 1.1} 1' flow/config.mk > $(CHECK_TEST)/config.mk
	if CHECK_DB=$(CHECK_TEST)/turned.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_TEST)/turned.log; then \
	  echo "check-floorplan-test: the check passed a turned CS0"; exit 1; fi
	grep FAIL $(CHECK_TEST)/turned.log
	if CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_CONFIG=$(CHECK_TEST)/config.mk \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_TEST)/config.log; then \
	  echo "check-floorplan-test: the check passed another core area"; exit 1; fi
	grep FAIL $(CHECK_TEST)/config.log
	@echo "check-floorplan-test: the check failed on both bad inputs"

flow-times:
	$(ORFS) elapsed

#-----------------------------------------------------------------------------
# Clock tree, routing, finish and sign-off
#-----------------------------------------------------------------------------

.PHONY: cts route grt grt-test droute final gds views view-sdc-test layer-rc signoff-run extract

# Run each stage on the stored result of the one before. The do- steps skip
# make's dependencies, which would otherwise start synthesis again on any
# RTL change. Stage figures come from the hooks and from sign-off, so the
# stock metrics are left out.
cts:
	$(ORFS) SKIP_REPORT_METRICS=1 do-cts

route: grt droute

# Global routing, stopping where it leaves overflow, since detailed routing
# of an overflowed route runs for hours and ends with shorts
FLOW_LOGS = $(MEDANO_BUILD)/logs/ihp-sg13g2/medano/base
grt:
	$(ORFS) SKIP_REPORT_METRICS=1 do-5_1_grt
	scripts/route_overflow.sh $(FLOW_LOGS)/5_1_grt.log

# Show that the overflow check fails on a report with overflow and on none
grt-test:
	scripts/route_overflow.sh tests/cases/route/clean.log
	if scripts/route_overflow.sh tests/cases/route/overflow.log; then exit 1; fi
	if scripts/route_overflow.sh flow/config.mk; then exit 1; fi
	@echo "grt-test: the check failed on both bad inputs"

droute:
	$(ORFS) SKIP_REPORT_METRICS=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) SKIP_REPORT_METRICS=1 do-finish

gds:
	$(ORFS) do-gds

# Hand-off views of the final layout. Each corner's timing model is written
# in a session of its own, since with several corners loaded a model takes
# another corner's delays.
VIEWS ?= $(MEDANO_BUILD)/views
VIEW_RESULTS ?= $(FLOW_RESULTS)
VIEW_PARASITICS ?= build/signoff/medano/parasitics
views:
	mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/medano.gds
	for corner in slow typ fast; do \
	  FDE_VIEW_CORNER=$$corner FDE_VIEW_FINAL=$(VIEW_RESULTS)/6_final FDE_VIEW_DIR=$(VIEWS) \
	    FDE_VIEW_SPEF_DIR=$(abspath $(VIEW_PARASITICS)) \
	    FDE_SDC=$(abspath constraints/medano.sdc) \
	    openroad -no_init -exit -threads 4 flow/write_views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS)/$$corner.log; \
	done
	$(PYTHON) scripts/check_view_sdc.py $(VIEWS)/medano_func.sdc $(VIEWS)/medano_shift.sdc

# The reference check on a three-buffer tree, whose SDC must fail it when
# read before the tree and pass when read after
VIEW_SDC_TEST := build/view_sdc_test
view-sdc-test:
	mkdir -p $(VIEW_SDC_TEST)
	for order in before after; do \
	  VIEW_SDC_ORDER=$$order VIEW_SDC_OUT=$(VIEW_SDC_TEST)/$$order.sdc \
	    openroad -no_init -exit -threads 1 tests/cases/views/write_sdc.tcl > $(VIEW_SDC_TEST)/$$order.log 2>&1 \
	    || { tail -n 20 $(VIEW_SDC_TEST)/$$order.log; exit 1; }; \
	  grep -A6 '^view-sdc-test:' $(VIEW_SDC_TEST)/$$order.log; \
	done
	if $(PYTHON) scripts/check_view_sdc.py $(VIEW_SDC_TEST)/before.sdc; then exit 1; fi
	if $(PYTHON) scripts/check_view_sdc.py tests/cases/route/clean.log; then exit 1; fi
	$(PYTHON) scripts/check_view_sdc.py $(VIEW_SDC_TEST)/after.sdc
	@echo "view-sdc-test: the check failed on both bad inputs and passed on the tree read after it was built"

# Fit the flow's layer parasitics to the sign-off extraction of the final
# layout. Run it after a whole run and commit flow/layer_rc.tcl.
LAYER_RC_SOURCE ?= the routed layout of the last whole run and its typical-corner sign-off extraction
layer-rc:
	test -f $(FLOW_RESULTS)/6_final.def
	$(PYTHON) scripts/rc_fit.py $(FLOW_RESULTS)/6_final.def build/signoff/medano/parasitics/typ_1p20V_25C.spef \
	  --source "$(LAYER_RC_SOURCE)" --out flow/layer_rc.tcl

# Judge the final layout, in every mode of the configuration. On every core
# of the machine, the command's timer, decks and extraction side by side
# outgrew its 48 GB at this size (run 10), so the cores are bounded.
# A whole run writes its figures to runs/signoff.csv (--record), which the
# record check holds later runs to; commit the file after such a run.
SIGNOFF_OUT ?=
SIGNOFF_CORES ?= 4
SIGNOFF_RECORD ?= --record
SIGNOFF_LAYOUT ?= eco
signoff-run:
	signoff run signoff/medano.toml -D layout=$(SIGNOFF_LAYOUT) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT))

# Sign-off's extraction of the routed layout, which the ECO reads
EXTRACT_OUT = build/signoff/extract
extract:
	mkdir -p $(dir $(EXTRACT_OUT))
	signoff run signoff/medano.toml --only parasitics -D layout=base -j $(SIGNOFF_CORES) --out $(EXTRACT_OUT) \
	  > $(EXTRACT_OUT).log 2>&1 || { tail -n 20 $(EXTRACT_OUT).log; exit 1; }
	tail -n 3 $(EXTRACT_OUT).log
	ls $(EXTRACT_OUT)/parasitics/*.spef

# Timing and antenna ECO on the final layout, in the flow variant 'eco':
# repair on sign-off's extraction of that layout, legalise and route again
# only what the repair touched, then a hold round on the ECO's own
# extraction of its route (flow/eco_hold.tcl), then the final report and
# GDS of that variant. The step fails on missing extraction, the script's
# status, a missing database or missing figures of either script.
ECO_RESULTS = $(MEDANO_BUILD)/results/ihp-sg13g2/medano/eco
ECO_LOGS = $(MEDANO_BUILD)/logs/ihp-sg13g2/medano/eco
ECO_SPEF_DIR ?= $(EXTRACT_OUT)/parasitics
# The hold round runs where the ECO's extraction of its route reads any hold
# slack under 50 ps, the flow's hold margin. On run 18's routed ECO the flow
# read its eight link FIFO endpoints at -0.018 to -0.007 ns, where sign-off
# read five of them at -0.0067 to -0.0004 ns.
ECO_ROUTED_HOLD_FLOOR = 0.05
# Each such endpoint takes the kit's shortest delay cell, where it has 1 ns
# of setup slack to give, and at most 200 endpoints may take one: more
# would mean a fault that a delay cell should not hide.
ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
ECO_HOLD_SETUP_ROOM = 1.0
ECO_HOLD_MAX_CELLS = 200
.PHONY: eco
eco:
	ls $(ECO_SPEF_DIR)/slow_*.spef $(ECO_SPEF_DIR)/fast_*.spef
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb
	for name in 6_0_eco 5_route 6_1_fill 6_final; do cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$name.sdc; done
	FDE_ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb || { tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep '^figures eco_' $(ECO_LOGS)/6_0_eco.log
	$(MAKE) --no-print-directory eco-hold

# The ECO's hold round, its final report and its GDS, on the ECO's routed
# database and extraction
.PHONY: eco-hold
eco-hold:
	test -f $(ECO_RESULTS)/6_1_fill.odb
	FDE_ECO_ROUTED_HOLD_FLOOR=$(ECO_ROUTED_HOLD_FLOOR) FDE_ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	FDE_ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) FDE_ECO_HOLD_MAX_CELLS=$(ECO_HOLD_MAX_CELLS) \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=6_0_eco_hold run
	grep -E '^eco: hold WNS .*; no hold round$$|^figures eco_hold_end: ' $(ECO_LOGS)/6_0_eco_hold.log \
	  || { tail -n 20 $(ECO_LOGS)/6_0_eco_hold.log; exit 1; }
	grep -E '^eco: hold WNS|^figures eco_hold' $(ECO_LOGS)/6_0_eco_hold.log
	$(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

# Stages of make signoff, each run by scripts/stage.py when its inputs
# change. The do- steps skip make's date checks, which a fresh checkout
# would otherwise trip on every file.
.PHONY: stage-synth stage-floorplan stage-place stage-cts stage-grt stage-droute stage-final stage-gds \
  stage-extract stage-eco
stage-synth:
	mkdir -p $(MEDANO_BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

stage-floorplan:
	$(ORFS) clean_floorplan clean_place
	$(ORFS) do-floorplan

stage-place:
	$(ORFS) clean_place
	$(ORFS) do-place

stage-cts: cts
stage-grt: grt
stage-droute: droute
stage-final: final
stage-gds: gds
stage-extract: extract
stage-eco: eco
