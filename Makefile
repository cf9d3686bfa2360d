# build/ may be a link to a cache folder; every result below is rebuilt from committed files
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

include tools/tools.mk
include flow/engine.mk
include flow/top.mk
include tb/tests.mk

.PHONY: all place check equivalence early test ci model-test cases signoff-function clean

all: place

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

ci:
	checks/ci_steps.sh model-test cases signoff-function engine-place engine-check engine-equivalence engine-early top-place top-check top-early

clean:
	rm -rf $(BUILD)/*
