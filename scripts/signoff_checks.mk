# Project checks beside the sign-off command
#
# Each check reads CHECK_ODB, the final database of CHECK_LAYOUT (the
# routed layout, or build/medano/results/ihp-sg13g2/medano/eco for the
# ECO's) unless CHECK_STAGE=place selects the placed one. Each *-test
# target shows its check failing on a broken copy of the input.

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_STAGE ?= final
CHECK_RESULTS ?= build/medano/results/ihp-sg13g2/medano/base
CHECK_LAYOUT ?= build/medano/results/ihp-sg13g2/medano/base
CHECK_ODB ?= $(if $(filter place,$(CHECK_STAGE)),$(CHECK_RESULTS)/3_place.odb,$(CHECK_LAYOUT)/6_final.odb)
CHECK_BUILD ?= build/medano/checks
CHECK_THREADS ?= 2

# Revision A's bars for the scan split and the sequencer's leaves;
# revision B's layout is judged with its own (eco/revb_layout.mk)
CHECK_SPLIT_SPREAD ?= 1
CHECK_FREE_SLOTS ?= 2

# Bars for the clock tree, at the slow corner. Another corner needs its
# extraction in CHECK_SPEF; by default the check reads the SPEF beside the
# database.
CHECK_SKEW_NS ?= 0.5
CHECK_INSERTION_NS ?= 3.0
CHECK_CORNER ?= slow
CHECK_SPEF ?=
CHECK_PARASITICS ?= build/signoff/medano/parasitics

.PHONY: signoff-checks signoff-checks-test check-scan-shift check-reset-x check-outline check-clock-tree clock-corners \
  check-scan-shift-test check-reset-x-test check-outline-test check-clock-tree-test check-leaves check-leaves-test

signoff-checks:
	@failed=""; \
	for check in check-scan-shift check-reset-x check-outline check-clock-tree check-leaves; do \
	  echo "signoff-checks: $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL $$failed"; exit 1; fi; \
	echo "signoff-checks: all passed"

signoff-checks-test: check-scan-shift-test check-reset-x-test check-outline-test check-clock-tree-test check-leaves-test
	@echo "signoff-checks-test: every check failed on its bad input"

# Shift a pattern through every scan chain in Verilator
check-scan-shift:
	CHECK_THREADS=$(CHECK_THREADS) CHECK_SPLIT_SPREAD=$(CHECK_SPLIT_SPREAD) bash scripts/scan_shift.sh $(CHECK_ODB) $(CHECK_BUILD)/scan_shift

# No control output unknown after reset, in Icarus
check-reset-x:
	bash scripts/reset_x.sh $(CHECK_ODB) $(CHECK_BUILD)/reset_x

# Outline, starting utilization, banks and pin sides, by the floorplan rules
check-outline:
	CHECK_DB=$(CHECK_ODB) CHECK_CONFIG=flow/config.mk CHECK_SPLIT_SPREAD=$(CHECK_SPLIT_SPREAD) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl

# Clock arrival spread and mean insertion per clock
check-clock-tree:
	CHECK_DB=$(CHECK_ODB) CHECK_SKEW_NS=$(CHECK_SKEW_NS) CHECK_INSERTION_NS=$(CHECK_INSERTION_NS) \
	  CHECK_CORNER=$(CHECK_CORNER) CHECK_SPEF=$(CHECK_SPEF) \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_clock_tree.tcl

# The same at every corner from sign-off's extraction, one session each.
# The bars are the slow corner's, so only that corner's verdict counts.
clock-corners:
	mkdir -p $(CHECK_BUILD)
	for corner in slow typ fast; do \
	  spef=$$(ls $(CHECK_PARASITICS)/$${corner}_*.spef) || exit 1; \
	  echo "clock-corners: $$corner from $$spef"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-clock-tree CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	    > $(CHECK_BUILD)/clock_tree_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^clock_tree: (corner|pass|FAIL|info  [a-z_]+ (earliest|latest))' $(CHECK_BUILD)/clock_tree_$$corner.log; \
	  measured=$$(grep -c 'mean insertion' $(CHECK_BUILD)/clock_tree_$$corner.log); \
	  if [ "$$measured" -ne 2 ]; then echo "clock-corners: FAIL no figures at the $$corner corner"; tail -n 20 $(CHECK_BUILD)/clock_tree_$$corner.log; exit 1; fi; \
	  if [ $$corner = slow ] && [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	exit $${failed:-0}

# Two free fanout slots on every clock leaf of the sequencer
check-leaves:
	CHECK_DB=$(CHECK_ODB) CHECK_FREE_SLOTS=$(CHECK_FREE_SLOTS) openroad -no_init -exit scripts/check_leaves.tcl

# Cut chain 3 in the netlist and simulate it against the database's chains
check-scan-shift-test:
	mkdir -p $(CHECK_BUILD)/bad
	CHECK_DB=$(CHECK_ODB) BAD_KIND=cut_chain BAD_OUT=$(abspath $(CHECK_BUILD))/bad/cut_chain.v \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/bad_netlist.tcl
	if CHECK_THREADS=$(CHECK_THREADS) bash scripts/scan_shift.sh $(CHECK_ODB) $(CHECK_BUILD)/scan_shift_bad \
	    $(abspath $(CHECK_BUILD))/bad/cut_chain.v > $(CHECK_BUILD)/bad/scan_shift.log 2>&1; then \
	  echo "check-scan-shift-test: the check passed a cut chain"; exit 1; fi
	grep FAIL $(CHECK_BUILD)/bad/scan_shift.log
	@echo "check-scan-shift-test: the check failed on a cut chain"

# Leave the s_sym_valid register without its reset
check-reset-x-test:
	mkdir -p $(CHECK_BUILD)/bad
	CHECK_DB=$(CHECK_ODB) BAD_KIND=unreset_valid BAD_OUT=$(abspath $(CHECK_BUILD))/bad/unreset_valid.v \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/bad_netlist.tcl
	if bash scripts/reset_x.sh $(CHECK_ODB) $(CHECK_BUILD)/reset_x_bad \
	    $(abspath $(CHECK_BUILD))/bad/unreset_valid.v > $(CHECK_BUILD)/bad/reset_x.log 2>&1; then \
	  echo "check-reset-x-test: the check passed an unreset s_sym_valid"; exit 1; fi
	grep FAIL $(CHECK_BUILD)/bad/reset_x.log
	@echo "check-reset-x-test: the check failed on an unreset s_sym_valid"

# Widen the die by a quarter and move the east pins with it; then, apart,
# lay one signal net's wire on TopMetal1
check-outline-test:
	mkdir -p $(CHECK_BUILD)/bad
	echo 'read_db $(CHECK_ODB); set block [ord::get_db_block]; set die [$$block getDieArea]; $$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMin] + [$$die dx] * 5 / 4}] [$$die yMax]]; write_db $(abspath $(CHECK_BUILD))/bad/wide.odb' \
	  > $(CHECK_BUILD)/bad/widen.tcl
	openroad -no_init -exit $(CHECK_BUILD)/bad/widen.tcl > $(CHECK_BUILD)/bad/widen.log
	if CHECK_DB=$(CHECK_BUILD)/bad/wide.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl > $(CHECK_BUILD)/bad/outline.log; then \
	  echo "check-outline-test: the check passed a 5:1 outline"; exit 1; fi
	grep FAIL $(CHECK_BUILD)/bad/outline.log
	@echo "check-outline-test: the check failed on a 5:1 outline"
	CHECK_DB=$(CHECK_ODB) BAD_OUT=$(abspath $(CHECK_BUILD))/bad/high_wire.odb \
	  openroad -no_init -exit scripts/bad_high_wire.tcl > $(CHECK_BUILD)/bad/high_wire.log
	if CHECK_DB=$(CHECK_BUILD)/bad/high_wire.odb CHECK_CONFIG=flow/config.mk \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl > $(CHECK_BUILD)/bad/layers.log; then \
	  echo "check-outline-test: the check passed a signal wire on TopMetal1"; exit 1; fi
	grep 'FAIL  no signal wire lies above Metal5' $(CHECK_BUILD)/bad/layers.log
	@echo "check-outline-test: the check failed on a signal wire on TopMetal1"

# Put four delay cells ahead of one flop's clock pin
check-clock-tree-test:
	mkdir -p $(CHECK_BUILD)/bad
	CHECK_DB=$(CHECK_ODB) BAD_OUT=$(abspath $(CHECK_BUILD))/bad/late_flop.odb \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/bad_clock.tcl
	cp $(basename $(CHECK_ODB)).sdc $(CHECK_BUILD)/bad/late_flop.sdc
	if CHECK_DB=$(CHECK_BUILD)/bad/late_flop.odb CHECK_SKEW_NS=$(CHECK_SKEW_NS) CHECK_INSERTION_NS=$(CHECK_INSERTION_NS) \
	    openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_clock_tree.tcl > $(CHECK_BUILD)/bad/clock_tree.log; then \
	  echo "check-clock-tree-test: the check passed a late flop"; exit 1; fi
	grep -E 'FAIL|latest' $(CHECK_BUILD)/bad/clock_tree.log
	@echo "check-clock-tree-test: the check failed on a late flop"

# Read the placed database, whose one clock net has thousands of sinks
check-leaves-test:
	mkdir -p $(CHECK_BUILD)/bad
	if CHECK_DB=$(CHECK_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_leaves.tcl > $(CHECK_BUILD)/bad/leaves.log; then \
	  echo "check-leaves-test: the check passed a database without a tree"; exit 1; fi
	grep FAIL $(CHECK_BUILD)/bad/leaves.log
	@echo "check-leaves-test: the check failed on a database without a tree"
