# build/ may be a link to a cache folder; every result below is rebuilt from committed files
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
# synthesis and layout run at a fixed thread count, which every stage's stamp holds, so that a rebuild repeats
# its layout exactly
LAYOUT_THREADS := 4

include tools/tools.mk
include flow/engine.mk
include flow/top.mk
include tb/tests.mk
include checks/targets.mk
include checks/scan.mk
include checks/four_state.mk

.PHONY: all place check equivalence early test ci model-test cases signoff-function clean views signoff \
	signoff-engine signoff-top

all: views

place: engine-place
check: engine-check
equivalence: engine-equivalence
early: engine-early

model-test:
	$(PYTHON) model/test_model.py

# the committed cases must equal what the generator makes now
cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

SIGNOFF_JOBS ?= 8

signoff-function:
	signoff run signoff/corr_engine.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_corr_engine
	signoff run signoff/mica_bb.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_mica_bb

test: model-test cases bench

# hand-off views of both levels: GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC copies they were
# written from
views: engine-finish engine-views top-finish top-views

# every level from the RTL to GDS, the sign-off command on each, then the project's own checks; every step runs,
# and the target fails if any step failed
SIGNOFF_WHOLE_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_STEPS ?= signoff-engine signoff-top scan-shift four-state targets flat-timing

signoff:
	STEP_LOG_DIR=$(BUILD)/signoff/steps checks/ci_steps.sh $(SIGNOFF_STEPS)

signoff-engine: engine-finish engine-views
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/$(ENGINE)

signoff-top: views
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/$(TOP)

ci:
	checks/ci_steps.sh model-test cases signoff-function engine-place engine-check engine-equivalence engine-early top-place top-check top-early

clean:
	rm -rf $(BUILD)/*
