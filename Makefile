# build/ may be a link to a cache folder; every result below is rebuilt from committed files
.DELETE_ON_ERROR:
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
# synthesis and layout run at a fixed thread count, which every stage's stamp holds, so that a rebuild repeats
# its layout exactly
LAYOUT_THREADS := 4

# make ECO=NAME builds an ECO's top on this checkout's routed top (eco/NAME.patch, eco/NAME.mk) and makes it the
# top that the project's own checks, the power runs, the hand-off views and make signoff judge
ECO ?=
ifneq ($(ECO),)
ECO_TOP_DIR := $(BUILD)/mica_bb_eco
SIGNED_TOP_DIR ?= $(ECO_TOP_DIR)
TOP_VIEW_DIR ?= $(ECO_TOP_DIR)
POWER_TOP_DIR ?= $(ECO_TOP_DIR)
POWER_TOP_CASES ?= $(ECO_TOP_DIR)/tree/tests/cases
POWER_TOP_CONFIG ?= $(ECO_SIGNOFF_CONFIG)
POWER_TOP_CHECKS ?= power,bench,placement,frozen,goals
SIGNOFF_STEPS ?= signoff-engine eco-start signoff-eco scan-shift four-state targets flat-timing views-sdc views-read \
	power eco-bench eco-unit eco-reproduce eco-mode-change eco-mode-change-netlist
endif

include tools/tools.mk
include flow/engine.mk
include flow/top.mk
include flow/eco.mk
include tb/tests.mk
include checks/targets.mk
include checks/views_sdc.mk
include checks/views_read.mk
include checks/scan.mk
include checks/four_state.mk
include checks/power.mk

.PHONY: all place check equivalence early test ci model-test cases signoff-function clean views signoff \
	signoff-engine signoff-top signoff-eco

all: views

place: engine-place
check: engine-check
equivalence: engine-equivalence
early: engine-early

model-test:
	$(PYTHON) model/test_model.py

# the committed cases must equal what the generator makes now, for the release that tests/cases holds
CASES_RELEASE ?= 1.4

cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --release $(CASES_RELEASE) --out $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# function checks of sign-off at each level. The top's mutants take about twice the engine's work, so the two levels
# share the cores 2:1 when CI runs them side by side.
SIGNOFF_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_ENGINE_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8

.PHONY: signoff-function-engine signoff-function-top signoff-function-eco

signoff-function: signoff-function-engine signoff-function-top

signoff-function-engine:
	signoff run signoff/$(ENGINE).toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_ENGINE_JOBS) \
		--out $(BUILD)/signoff/ci_$(ENGINE)

signoff-function-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_TOP_JOBS) --out $(BUILD)/signoff/ci_$(TOP)

# an ECO's top, from the ECO's tree (make ECO=NAME)
signoff-function-eco: eco-tree
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_TOP_JOBS) \
		--out $(BUILD)/signoff/ci_$(TOP)_eco

test: model-test cases bench

# hand-off views of the engine and of the top: GDS, LEF, Liberty, netlist, SPEF and self-contained constraints for
# each mode and corner
views: engine-finish engine-views $(TOP_VIEW_DIR)/final.def top-views

# every level from the RTL to GDS, the sign-off command on the engine and on the top, then the project's own checks
# on them, the power of each traffic and the mode-change test on the RTL and on the routed netlists; every step
# runs, and the target fails if any step failed
SIGNOFF_WHOLE_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_STEPS ?= signoff-engine signoff-top scan-shift four-state targets flat-timing views-sdc views-read power \
	mode-change mode-change-netlist

signoff:
	STEP_LOG_DIR=$(BUILD)/signoff/steps checks/ci_steps.sh $(SIGNOFF_STEPS)

signoff-engine: engine-finish engine-views
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/$(ENGINE)

signoff-top: engine-finish engine-views top-finish
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/$(TOP)

# an ECO's top, on this checkout's routed top (make ECO=NAME)
signoff-eco: engine-finish engine-views eco-finish
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco

# five lanes side by side, for 15 cores: the function checks of the top, those of the engine, the engine's
# placement with the top's placement, checks and early sign-off, which is the longest, the engine's equivalence proof
# and early sign-off once the engine is placed, and the unit testbenches, model tests, cases and bench. The top's
# early sign-off runs its nine timing runs and then its three audits side by side, since the function lanes leave
# cores free by then
CI_LAYOUT_THREADS ?= 3

ci:
	checks/ci_lanes.sh signoff-function-top signoff-function-engine \
		"THREADS=$(CI_LAYOUT_THREADS) TOP_EARLY_JOBS=9 engine-place engine-check top-place top-check top-early" \
		"THREADS=$(CI_LAYOUT_THREADS) after=engine-place engine-equivalence engine-early" \
		"THREADS=1 unit model-test cases bench"

clean:
	rm -rf $(BUILD)/*
