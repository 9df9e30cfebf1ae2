# Medano-FDE build

SHELL := /bin/bash
PYTHON ?= python3
LANES ?= 3
BUILD := build
SIGNOFF := signoff run signoff/medano.toml

.PHONY: all check vectors model-check trace signoff clean

all: check

# Test vectors from the reference model
vectors:
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

# Model against numpy, the committed vectors against the model, and the decision error rate
model-check:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/check_cases.py
	$(PYTHON) model/check_ser.py

# Issue and stall sequence against the model, for every case
trace:
	bash scripts/trace.sh

# Checks run on every landing
check:
	bash scripts/check.sh

include flow/flow.mk
include scripts/signoff_checks.mk

# Clean checkout to GDS, then the sign-off command and the project's own
# checks side by side. Every check runs, so that one report lists every
# miss; each one's output is printed whole when it ends.
signoff:
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final
	$(MAKE) gds
	$(MAKE) -k -j 3 --output-sync=target signoff-run signoff-checks trace

clean:
	rm -rf $(BUILD)/medano $(BUILD)/signoff $(BUILD)/sim
