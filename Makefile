# Medano-FDE build

SHELL := /bin/bash
PYTHON ?= python3
LANES ?= 3
BUILD := build
SIGNOFF := signoff run signoff/medano.toml

.PHONY: all check vectors model-check trace pin-table pin-table-check power-sources stages signoff rtl-alone rtl-alone-verdict release clean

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

# Pin order table of the integration note, from the flow's pin scripts
pin-table:
	$(PYTHON) scripts/pin_table.py

pin-table-check:
	$(PYTHON) scripts/pin_table.py --check

# Feed points of the top's TopMetal2 pairs on the block's TopMetal1 straps,
# for sign-off's static drop. Run it after a change to the grid or the banks'
# places and commit signoff/power_sources.toml.
POWER_PITCH_UM ?= 200
POWER_DB ?= build/medano/results/ihp-sg13g2/medano/base/2_floorplan.odb
power-sources:
	SOURCES_DB=$(POWER_DB) SOURCES_PITCH_UM=$(POWER_PITCH_UM) \
	  SOURCES_OUT=signoff/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Checks run on every landing
check:
	bash scripts/check.sh

include flow/flow.mk
include scripts/signoff_checks.mk
include eco/revb.mk
include eco/revb_layout.mk
include tests/formal/formal.mk

# Clean checkout to GDS, sign-off's extraction of the routed layout, the
# timing ECO on it, and revision B's early-exit ECO on the timing ECO's
# layout; then, for each revision in turn, the sign-off command and the
# project's own checks, and the hand-off views. Each stage runs again only
# when the content of its inputs or of an earlier stage's has changed
# (scripts/stage.py), so a stopped run goes on from the stage it reached.
# The sign-off command's two runs are stages too: a verdict is kept while
# the layout it judged, the files it reads, the command's version and its
# command line are unchanged and the limits still equal the specification's
# (signoff lock), so a run stopped after revision A's sign-off goes on with
# revision B's.
# Every check runs, so that one report lists every miss, and the target
# fails if any failed. In a whole run the command's rtl check can fail on a
# second reading of the RTL where the same layout passes the check in a run
# of its own (signoff/pending), so make rtl-alone runs it that way after
# each revision's whole run. The clock-tree check reads sign-off's
# extraction of the slow corner.
FLOW_STAGES := synth floorplan place cts grt droute final gds extract eco revb
HANDOFF := build/medano/results/ihp-sg13g2/medano/eco
STAGE_ENV = FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)
# The commands of make signoff-run and make revb-signoff, which stay in
# flow/flow.mk and eco/revb_layout.mk, since those files are inputs of the
# ECO stages. SIGNOFF_JOBS is the command's -j in the whole runs and the
# release: the number of tools that run at once, shared by all checks. It
# is not a stage setting, so it changes only the sign-off stages' stamps.
SIGNOFF_JOBS ?= $(SIGNOFF_CORES)
SIGNOFF_COMMAND = signoff run signoff/medano.toml -D layout=eco -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
REVB_SIGNOFF_COMMAND = signoff run signoff/medano_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(REVB_SIGNOFF_OUT)
# The rtl check alone on a handed-over layout, in a folder of its own;
# rtl-alone-verdict reads its status from a report (RTL_ALONE_REPORT)
RTL_ALONE_CONFIG ?= signoff/medano.toml
RTL_ALONE_ARGS ?= -D layout=eco
RTL_ALONE_OUT ?= build/signoff/rtl_alone
RTL_ALONE_REPORT ?= $(RTL_ALONE_OUT)/report.json
rtl-alone:
	signoff run $(RTL_ALONE_CONFIG) --only rtl $(RTL_ALONE_ARGS) -j $(SIGNOFF_CORES) --out $(RTL_ALONE_OUT)
	$(MAKE) --no-print-directory rtl-alone-verdict RTL_ALONE_REPORT=$(RTL_ALONE_OUT)/report.json
rtl-alone-verdict:
	$(PYTHON) -c "import json, sys; status = json.load(open(sys.argv[1]))['checks']['rtl']['status']; \
	  print('rtl-alone:', sys.argv[1], 'rtl', status); sys.exit(status != 'pass')" $(RTL_ALONE_REPORT)
# The flow's stages in order, each kept or run again
stages:
	for stage in $(FLOW_STAGES); do \
	  $(STAGE_ENV) $(PYTHON) scripts/stage.py $$stage -- $(MAKE) --no-print-directory stage-$$stage || exit 1; \
	done
signoff:
	$(MAKE) --no-print-directory stages
	status=0; \
	$(STAGE_ENV) $(PYTHON) scripts/stage.py signoff -- $(SIGNOFF_COMMAND) || status=1; \
	$(MAKE) rtl-alone || status=1; \
	spef=$$(ls build/signoff/medano/parasitics/slow_*.spef) || status=1; \
	$(MAKE) -k -j 2 --output-sync=target signoff-checks trace CHECK_LAYOUT=$(HANDOFF) CHECK_SPEF=$$spef || status=1; \
	$(MAKE) clock-corners CHECK_LAYOUT=$(HANDOFF) || status=1; \
	$(MAKE) revb-frozen-check || status=1; \
	$(STAGE_ENV) $(PYTHON) scripts/stage.py signoff_b -- $(REVB_SIGNOFF_COMMAND) || status=1; \
	$(MAKE) rtl-alone RTL_ALONE_CONFIG=signoff/medano_b.toml RTL_ALONE_ARGS= RTL_ALONE_OUT=build/signoff/rtl_alone_b || status=1; \
	$(MAKE) revb-checks || status=1; \
	$(MAKE) views VIEW_RESULTS=$(HANDOFF) || status=1; \
	$(MAKE) revb-views || status=1; \
	exit $$status

# The release: the sign-off command's release bars for both revisions, on
# the layouts that make signoff hands over and after its runs have passed.
# A release runs every check, leaves nothing open and compares its figures
# with runs/signoff.csv, which make signoff's runs write: commit that file
# first. The flow stages and both sign-off runs are kept, or run again here
# if their inputs have changed; the project's checks and views are not run.
RELEASE_COMMAND = signoff run signoff/medano.toml -D layout=eco -j $(SIGNOFF_JOBS) --release --out build/signoff/release
REVB_RELEASE_COMMAND = signoff run signoff/medano_b.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release_b
release:
	$(MAKE) --no-print-directory stages
	$(STAGE_ENV) $(PYTHON) scripts/stage.py signoff -- $(SIGNOFF_COMMAND)
	$(STAGE_ENV) $(PYTHON) scripts/stage.py signoff_b -- $(REVB_SIGNOFF_COMMAND)
	status=0; \
	$(STAGE_ENV) $(PYTHON) scripts/stage.py release -- $(RELEASE_COMMAND) || status=1; \
	$(STAGE_ENV) $(PYTHON) scripts/stage.py release_b -- $(REVB_RELEASE_COMMAND) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/medano $(BUILD)/signoff $(BUILD)/sim
