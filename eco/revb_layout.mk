# Revision B layout: the early-exit ECO on revision A's routed layout

# The ECO takes revision A's final database from REVB_LAYOUT_BASE, the timing
# ECO's layout that make signoff signs off and hands over, and writes the
# flow variant 'revb' beside it. Revision A's own variants stay as they are.
REVB_LAYOUT_BASE ?= $(MEDANO_BUILD)/results/ihp-sg13g2/medano/eco
REVB_REGISTERS ?= eco/revb/changed_registers.txt
REVB_LAYOUT_RESULTS = $(MEDANO_BUILD)/results/ihp-sg13g2/medano/revb
REVB_LAYOUT_LOGS = $(MEDANO_BUILD)/logs/ihp-sg13g2/medano/revb
REVB_CONES = $(REVB_LAYOUT_RESULTS)/6_0_cones.tcl

# Bounds of the change, which the script holds before it routes
REVB_MAX_ADDED ?= 150
REVB_MAX_MOVED ?= 300

.PHONY: revb-eco revb-layout revb-signoff revb-checks revb-views revb-frozen revb-frozen-check revb-frozen-test

revb-eco: revb-synth
	$(MAKE) --no-print-directory revb-layout

# Take the changed registers' cones from revision B's netlist, copy them into
# revision A's routed layout, route the changed nets, then the final report
# and GDS of the variant. ORFS pipes each script through tee, so each step
# is judged by the file that it writes.
revb-layout:
	test -f $(REVB_NETLIST)
	test -f $(REVB_REGISTERS)
	mkdir -p $(REVB_LAYOUT_RESULTS) $(REVB_LAYOUT_LOGS)
	rm -f $(REVB_CONES) $(REVB_LAYOUT_RESULTS)/6_1_fill.odb
	cp $(REVB_LAYOUT_BASE)/6_final.odb $(REVB_LAYOUT_RESULTS)/6_0_revb.odb
	for name in 6_0_revb 5_route 6_1_fill 6_final; do cp $(REVB_LAYOUT_BASE)/6_final.sdc $(REVB_LAYOUT_RESULTS)/$$name.sdc; done
	FDE_REVB_NETLIST=$(abspath $(REVB_NETLIST)) FDE_REVB_REGISTERS=$(abspath $(REVB_REGISTERS)) \
	  FDE_REVB_CONES=$(abspath $(REVB_CONES)) \
	  $(ORFS) FLOW_VARIANT=revb RUN_SCRIPT=$(abspath eco/revb/cones.tcl) RUN_LOG_NAME_STEM=6_0_cones run
	test -f $(REVB_CONES) || { tail -n 20 $(REVB_LAYOUT_LOGS)/6_0_cones.log; exit 1; }
	FDE_REVB_CONES=$(abspath $(REVB_CONES)) FDE_REVB_MAX_ADDED=$(REVB_MAX_ADDED) FDE_REVB_MAX_MOVED=$(REVB_MAX_MOVED) \
	  $(ORFS) FLOW_VARIANT=revb RUN_SCRIPT=$(abspath eco/revb/eco.tcl) RUN_LOG_NAME_STEM=6_0_revb run
	test -f $(REVB_LAYOUT_RESULTS)/6_1_fill.odb || { tail -n 20 $(REVB_LAYOUT_LOGS)/6_0_revb.log; exit 1; }
	grep '^eco: ' $(REVB_LAYOUT_LOGS)/6_0_revb.log
	$(ORFS) FLOW_VARIANT=revb SKIP_REPORT_METRICS=1 do-6_report
	$(ORFS) FLOW_VARIANT=revb do-gds

# Revision B's frozen exceptions: write signoff/revb_frozen.toml from the
# ECO's log (commit it after a new ECO), or hold the committed file to it
REVB_ECO_LOG = $(REVB_LAYOUT_LOGS)/6_0_revb.log
revb-frozen:
	$(PYTHON) scripts/frozen_except.py $(REVB_ECO_LOG)

revb-frozen-check:
	$(PYTHON) scripts/frozen_except.py --check $(REVB_ECO_LOG)

# The check on bad inputs: a log whose ECO did not end, a log whose swept
# list is short of its count, and a list with a cell that the ECO does not
# name. It must fail on each, and pass on eco.txt, the lines of the ECO's
# log that the script reads, from the ECO that the committed list comes from.
FROZEN_CASES = tests/cases/frozen
revb-frozen-test:
	if $(PYTHON) scripts/frozen_except.py --check $(FROZEN_CASES)/unfinished.txt; then exit 1; fi
	if $(PYTHON) scripts/frozen_except.py --check $(FROZEN_CASES)/short.txt; then exit 1; fi
	if $(PYTHON) scripts/frozen_except.py --check --out $(FROZEN_CASES)/extra.toml $(FROZEN_CASES)/eco.txt; then exit 1; fi
	$(PYTHON) scripts/frozen_except.py --check $(FROZEN_CASES)/eco.txt
	@echo "revb-frozen-test: the check failed on the three bad inputs and passed on the ECO's log"

# Judge revision B's layout against revision B's RTL and revision A's database
REVB_SIGNOFF_OUT ?= build/signoff/medano_b
revb-signoff:
	signoff run signoff/medano_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(REVB_SIGNOFF_OUT)

# The project's checks on revision B's layout. The five threshold flops join
# one scan chain, so chains 0 to 6 may differ by six flops, and they take
# the sequencer leaves' free slots, so a leaf may reach the kit's limit of 8.
# The clock-tree check reads revision B's sign-off extraction.
revb-checks:
	spef=$$(ls $(REVB_SIGNOFF_OUT)/parasitics/slow_*.spef) && \
	$(MAKE) --no-print-directory signoff-checks CHECK_LAYOUT=$(REVB_LAYOUT_RESULTS) \
	  CHECK_BUILD=$(MEDANO_BUILD)/checks_b CHECK_SPLIT_SPREAD=6 CHECK_FREE_SLOTS=0 CHECK_SPEF=$$spef

# Hand-off views of revision B, from its own sign-off extraction
revb-views:
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(REVB_LAYOUT_RESULTS) VIEWS=$(MEDANO_BUILD)/views_b \
	  VIEW_PARASITICS=$(REVB_SIGNOFF_OUT)/parasitics

# Stage of make signoff (scripts/stage.py)
.PHONY: stage-revb
stage-revb: revb-eco
