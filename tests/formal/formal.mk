# Survivor proofs

# Run from the project's root, for example with
#   make -f Makefile -f tests/formal/formal.mk survivor-proofs
PYTHON ?= python3
FORMAL_WORK ?= build/formal
FORMAL_LIMIT ?= 1800
FORMAL_JOBS ?= 2
FORMAL_WORK_B ?= build/formal_b
FORMAL_PROOFS_B ?= issue_rules loader_grant sequencer_idle tail_rules

.PHONY: survivor-proofs survivor-proofs-b

# Prove each survivor and show each control failing
survivor-proofs:
	$(PYTHON) tests/formal/survivor_proofs.py --work $(FORMAL_WORK) --limit $(FORMAL_LIMIT) --jobs $(FORMAL_JOBS)

# Run the proofs that read the sequencer on revision B's sources, with the
# loader rule that sequencer_idle assumes. Revision B changes only the
# sequencer and the top, and no other proof elaborates either.
survivor-proofs-b: revb-src
	$(PYTHON) tests/formal/survivor_proofs.py --rtl $(REVB_SRC)/rtl --work $(FORMAL_WORK_B) --limit $(FORMAL_LIMIT) \
	  --jobs $(FORMAL_JOBS) --only $(FORMAL_PROOFS_B)
