# Revision B: early exit

# Revision B is revision A's sources with the patches in eco/revb applied in
# name order, built in build/revb. Revision A's sources, scripts and
# build/medano are not touched.
REVB_BUILD := build/revb
REVB_SRC := $(REVB_BUILD)/src
REVB_SRC_ABS = $(abspath $(REVB_SRC))
REVB_STAGE := $(REVB_BUILD)/stage
REVB_PATCHES = $(sort $(wildcard eco/revb/*.patch))
REVB_COPY = rtl tb tests model scripts design.json constraints
REVB_THREADS ?= 2

.PHONY: revb-src revb-synth revb-synth-base revb-changed revb-equiv revb-equiv-test revb-seq-test revb-bench-test

# Copy the sources and apply the patches. Any reject or fuzzy hunk stops the
# build. Only changed files are written into build/revb/src, so that an
# unchanged copy does not start synthesis again.
revb-src:
	rm -rf $(REVB_STAGE)
	mkdir -p $(REVB_STAGE) $(REVB_SRC)
	rsync -a --exclude=__pycache__ --exclude='*.pyc' $(REVB_COPY) $(REVB_STAGE)/
	@for patch in $(REVB_PATCHES); do \
	  echo "revb-src: applying $$patch"; \
	  patch -d $(REVB_STAGE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -i $(CURDIR)/$$patch || { echo "revb-src: $$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(REVB_STAGE)/ $(REVB_SRC)/
	rm -rf $(REVB_STAGE)
	@echo "revb-src: $(REVB_SRC)"

# Synthesize with revision A's settings (flow/config.mk) on the patched
# sources, in a work area of its own. The file list keeps revision A's
# order, the package first.
REVB_FLOW := $(REVB_BUILD)/flow
REVB_RESULTS = $(REVB_FLOW)/results/ihp-sg13g2/medano/base
REVB_NETLIST := $(REVB_BUILD)/synth/1_synth.v
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) NUM_CORES=$(REVB_THREADS)

revb-synth: revb-src
	mkdir -p $(REVB_FLOW) $(dir $(REVB_NETLIST))
	$(REVB_ORFS) WORK_HOME=$(abspath $(REVB_FLOW)) \
	  VERILOG_FILES="$(REVB_SRC_ABS)/rtl/fde_pkg.sv $$(LC_ALL=C ls $(REVB_SRC_ABS)/rtl/*.sv | grep -v '/fde_pkg\.sv$$' | tr '\n' ' ')" \
	  SDC_FILE=$(REVB_SRC_ABS)/constraints/medano.sdc synth
	cp $(REVB_RESULTS)/1_2_yosys.v $(REVB_RESULTS)/1_synth.v
	cp $(REVB_RESULTS)/1_2_yosys.v $(REVB_NETLIST)
	@echo "revb-synth: $(REVB_NETLIST)"

# Synthesize revision A the same way, as the reference for the register list
REVB_BASE_FLOW := $(REVB_BUILD)/base
REVB_BASE_NETLIST = $(REVB_BASE_FLOW)/results/ihp-sg13g2/medano/base/1_2_yosys.v

revb-synth-base:
	mkdir -p $(REVB_BASE_FLOW)
	$(REVB_ORFS) WORK_HOME=$(abspath $(REVB_BASE_FLOW)) synth
	@echo "revb-synth-base: $(REVB_BASE_NETLIST)"

# List the registers whose next state differs between the revisions, with
# the cell counts of the changed modules, and commit the list. A full
# synthesis also shifts unchanged modules by a few dozen cells, as the
# order of its work changes. The delta netlist is therefore revision A's
# with only the modules of the changed RTL taken from revision B.
REVB_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REVB_DELTA := $(REVB_BUILD)/synth/1_synth_delta.v

revb-changed: revb-synth revb-synth-base
	$(PYTHON) scripts/revb_changed.py --base $(REVB_BASE_NETLIST) --revb $(REVB_NETLIST) \
	  --base-rtl rtl --revb-rtl $(REVB_SRC)/rtl --liberty $(REVB_SLOW_LIB) --work $(REVB_BUILD)/changed \
	  --out eco/revb/changed_registers.txt --delta $(REVB_DELTA)

# Prove that revision B's sequencer equals revision A's whenever the energy
# is at least 2**T, for a free T and for T = 0
REVB_EQUIV := $(REVB_BUILD)/equiv

revb-equiv: revb-src
	$(PYTHON) scripts/revb_equiv.py --base rtl --revb $(REVB_SRC)/rtl --work $(REVB_EQUIV)/proof

# Show the proof failing on a sequencer that also exits at E = 2**T
revb-equiv-test: revb-src
	rm -rf $(REVB_EQUIV)/mutant
	mkdir -p $(REVB_EQUIV)/mutant
	cp $(REVB_SRC)/rtl/fde_pkg.sv $(REVB_SRC)/rtl/fde_sequencer.sv $(REVB_EQUIV)/mutant/
	sed -i 's/(tail_energy & exit_mask)/(tail_energy \& (exit_mask << 1))/' $(REVB_EQUIV)/mutant/fde_sequencer.sv
	grep -q 'exit_mask << 1' $(REVB_EQUIV)/mutant/fde_sequencer.sv
	if $(PYTHON) scripts/revb_equiv.py --base rtl --revb $(REVB_EQUIV)/mutant --work $(REVB_EQUIV)/mutant_proof \
	    > $(REVB_EQUIV)/mutant.log 2>&1; then \
	  cat $(REVB_EQUIV)/mutant.log; echo "revb-equiv-test: the proof passed a wrong exit compare"; exit 1; fi
	grep '^revb_equiv: FAIL' $(REVB_EQUIV)/mutant.log
	@echo "revb-equiv-test: the proof failed on the wrong exit compare"

# Sequencer and weight unit tests on the patched copy
revb-seq-test: revb-src
	SEQ_BUILD=$(abspath $(REVB_BUILD))/unit/seq sh $(REVB_SRC)/tests/unit/seq/run.sh

# Show revision B's bench and trace failing on broken copies of the design
revb-bench-test: revb-src
	bash tests/revb_faults.sh
