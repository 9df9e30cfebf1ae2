# Survivor proofs

# Run from the project's root, for example with
#   make -f Makefile -f tests/formal/formal.mk survivor-proofs
PYTHON ?= python3
FORMAL_WORK ?= build/formal
FORMAL_LIMIT ?= 1800
FORMAL_JOBS ?= 2

.PHONY: survivor-proofs

# Prove each survivor and show each control failing
survivor-proofs:
	$(PYTHON) tests/formal/survivor_proofs.py --work $(FORMAL_WORK) --limit $(FORMAL_LIMIT) --jobs $(FORMAL_JOBS)
