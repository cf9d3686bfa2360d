POWER_TRAFFIC := wide narrow idle
POWER_OUT ?= $(BUILD)/power
POWER_JOBS ?= 2
POWER_ENGINE_DIR ?= $(ENGINE_DIR)
POWER_TOP_DIR ?= $(TOP_DIR)
POWER_ENGINE_CASES ?= tests/cases
POWER_TOP_CASES ?= tests/cases
POWER_TOP_CONFIG ?= signoff/$(TOP).toml
# the top's goals on power stand in signoff/power/; the goals check needs the figures of every goal of the
# configuration, which bench and placement give
POWER_TOP_CHECKS ?= power,bench,placement,goals

power_case = $(shell sed -n 's/.*+case=\([a-z_]*\).*/\1/p' signoff/power/$(1).toml)

# a power run passes with SIGNOFF PARTIAL or PASS and a power figure, and its netlist run must release the converter
# where the window of signoff/power/ was derived: $(call power_passed,OUT,TRAFFIC,CASES)
define power_passed
tail -n 1 $(1).log | grep -Eq '^SIGNOFF (PARTIAL|PASS) ' || { tail -n 20 $(1).log; exit 1; }
$(PYTHON) -c 'import json, sys; power = json.load(open(sys.argv[1]))["checks"]["power"]; sys.exit(power["status"] != "pass" or "power_mw" not in power["figures"])' \
  $(1)/report.json || { echo "$(1): no power figure"; exit 1; }
$(PYTHON) checks/power_window.py --config signoff/power/$(2).toml --cases $(3) --log $(1)/activity/run.log
endef

.PHONY: power power-runs $(addprefix power-,$(POWER_TRAFFIC)) power-baseline power-windows power-windows-bad \
	power-units-bad

# each traffic of signoff/power/ on the routed engine and then on the top, which counts every engine at the engine's
# figure on the same traffic through power.macro_mw, since the top takes an engine's own figure only from a whole run
power: engine-finish engine-views $(POWER_TOP_DIR)/final.def
	$(MAKE) -j $(words $(POWER_TRAFFIC)) power-runs

power-runs: $(addprefix power-,$(POWER_TRAFFIC))

$(addprefix power-,$(POWER_TRAFFIC)): power-%:
	@mkdir -p $(POWER_OUT)
	signoff run signoff/$(ENGINE).toml --only power -j $(POWER_JOBS) -D power=$* -D engine_dir=$(POWER_ENGINE_DIR) \
		-D case_root=$(POWER_ENGINE_CASES) $(POWER_ENGINE_DEFINES) --out $(POWER_OUT)/$(ENGINE)_$* \
		> $(POWER_OUT)/$(ENGINE)_$*.log 2>&1 || { tail -n 20 $(POWER_OUT)/$(ENGINE)_$*.log; exit 1; }
	$(call power_passed,$(POWER_OUT)/$(ENGINE)_$*,$*,$(POWER_ENGINE_CASES))
	$(PYTHON) checks/power_units.py $(POWER_OUT)/$(ENGINE)_$* > $(POWER_OUT)/$(ENGINE)_$*.units.txt \
		|| { cat $(POWER_OUT)/$(ENGINE)_$*.units.txt; exit 1; }
	$(PYTHON) -c 'import json, sys; print("# written by make from " + sys.argv[1] + "\n[power.macro_mw]\n$(ENGINE) = " + repr(json.load(open(sys.argv[1]))["checks"]["power"]["figures"]["power_mw"]["value"]))' \
		$(POWER_OUT)/$(ENGINE)_$*/report.json > $(POWER_OUT)/$(ENGINE)_$*.toml
	signoff run $(POWER_TOP_CONFIG) --only $(POWER_TOP_CHECKS) -j $(POWER_JOBS) -D power=$* -D top_dir=$(POWER_TOP_DIR) \
		-D engine_power=$(POWER_OUT)/$(ENGINE)_$*.toml -D case_root=$(POWER_TOP_CASES) $(POWER_TOP_DEFINES) \
		--out $(POWER_OUT)/$(TOP)_$* > $(POWER_OUT)/$(TOP)_$*.log 2>&1 || { tail -n 20 $(POWER_OUT)/$(TOP)_$*.log; exit 1; }
	$(call power_passed,$(POWER_OUT)/$(TOP)_$*,$*,$(POWER_TOP_CASES))
	$(PYTHON) checks/power_units.py $(POWER_OUT)/$(TOP)_$* --macro-mw signoff/$(TOP).limits.toml \
		--macro-mw $(POWER_OUT)/$(ENGINE)_$*.toml --block $(ENGINE)=$(POWER_OUT)/$(ENGINE)_$*/report.json \
		> $(POWER_OUT)/$(TOP)_$*.units.txt || { cat $(POWER_OUT)/$(TOP)_$*.units.txt; exit 1; }
	@head -n 1 $(POWER_OUT)/$(ENGINE)_$*.units.txt
	@head -n 1 $(POWER_OUT)/$(TOP)_$*.units.txt

# Release 1.1, the baseline of release 1.2, from a build of that release (make at commit a6c3f28), whose top is the
# ECO's, measured without the goals. The engine runs in this checkout's bench, whose RTL differs from release 1.1's
# only in ID, so it takes this checkout's cases; the top's netlist reads release 1.1's ID and takes that release's
# cases.
BASELINE_BUILD ?=

power-baseline:
	@test -n "$(BASELINE_BUILD)" || { echo "give BASELINE_BUILD, a build folder of release 1.1"; exit 1; }
	rm -rf $(BUILD)/cases_1.1 && mkdir -p $(BUILD)/cases_1.1
	$(PYTHON) model/gen_cases.py --release 1.1 --out $(BUILD)/cases_1.1 \
		$(foreach traffic,$(POWER_TRAFFIC),$(call power_case,$(traffic)))
	$(MAKE) power-runs POWER_OUT=$(BUILD)/power_1.1 POWER_TOP_CHECKS=power POWER_ENGINE_DIR=$(BASELINE_BUILD)/$(ENGINE) \
		POWER_TOP_DIR=$(BASELINE_BUILD)/$(TOP)_eco POWER_TOP_CASES=$(BUILD)/cases_1.1 \
		POWER_TOP_DEFINES='-D engine_views=$(BASELINE_BUILD)/$(ENGINE)'

# the windows of signoff/power/ against a run of each case on the RTL, and the check on bad inputs
POWER_WINDOW_DIR := $(BUILD)/power_windows

power-windows: $(BENCH_DIR)/mica_bb_tb/Vmica_bb_tb
	@mkdir -p $(POWER_WINDOW_DIR)
	@for traffic in $(POWER_TRAFFIC); do \
	  case=$$(sed -n 's/.*+case=\([a-z_]*\).*/\1/p' signoff/power/$$traffic.toml); \
	  $(BENCH_DIR)/mica_bb_tb/Vmica_bb_tb +case=$$case +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) +verbose \
	    > $(POWER_WINDOW_DIR)/$$case.log 2>&1; \
	  $(PYTHON) checks/power_window.py --config signoff/power/$$traffic.toml --cases tests/cases \
	    --log $(POWER_WINDOW_DIR)/$$case.log || exit 1; \
	done

# a window moved by one chunk period, and a ring access placed inside the window, must both be reported
power-windows-bad: power-windows
	awk '/^(from|to)_ns = / { $$3 += 1024 * 8.14616 } { print }' signoff/power/wide.toml > $(POWER_WINDOW_DIR)/moved.toml
	! $(PYTHON) checks/power_window.py --config $(POWER_WINDOW_DIR)/moved.toml --cases tests/cases \
		--log $(POWER_WINDOW_DIR)/sustained_wide.log
	awk '/ ns: hop 0 read 0002 /{ sub(/^[0-9.]+/, "320000.000") } { print }' $(POWER_WINDOW_DIR)/sustained_wide.log \
		> $(POWER_WINDOW_DIR)/inside.log
	! $(PYTHON) checks/power_window.py --config signoff/power/wide.toml --cases tests/cases \
		--log $(POWER_WINDOW_DIR)/inside.log

# the roll-up on copies of a top's run with a line cut short, with one instance's power doubled, and without its
# instance table, must fail each time
POWER_UNITS_RUN ?= $(POWER_OUT)/$(TOP)_wide
POWER_UNITS_ENGINE_RUN ?= $(POWER_OUT)/$(ENGINE)_wide
POWER_UNITS_BAD := $(BUILD)/power_units_bad
power_units_top = $(PYTHON) checks/power_units.py $(1) --macro-mw signoff/$(TOP).limits.toml \
	--macro-mw $(POWER_UNITS_ENGINE_RUN).toml --block $(ENGINE)=$(POWER_UNITS_ENGINE_RUN)/report.json

power-units-bad:
	rm -rf $(POWER_UNITS_BAD)
	for copy in cut doubled missing; do \
	  mkdir -p $(POWER_UNITS_BAD)/$$copy/power && \
	  cp $(POWER_UNITS_RUN)/report.json $(POWER_UNITS_BAD)/$$copy/ && \
	  cp $(POWER_UNITS_RUN)/power/clocks.log $(POWER_UNITS_BAD)/$$copy/power/ && \
	  ln -s $(abspath $(POWER_UNITS_RUN))/activity $(POWER_UNITS_BAD)/$$copy/activity || exit 1; \
	done
	awk -F '\t' 'NR == 2000 { print $$1 "\t" $$2 "\t" $$3; next } { print }' $(POWER_UNITS_RUN)/power/instances.tsv \
		> $(POWER_UNITS_BAD)/cut/power/instances.tsv
	awk -F '\t' -v OFS='\t' '$$2 == "fakeram7_256x32" && !done { $$3 *= 2; $$6 = $$3 + $$4 + $$5; done = 1 } { print }' \
		$(POWER_UNITS_RUN)/power/instances.tsv > $(POWER_UNITS_BAD)/doubled/power/instances.tsv
	$(call power_units_top,$(POWER_UNITS_RUN)) > /dev/null
	for copy in cut doubled missing; do \
	  ! $(call power_units_top,$(POWER_UNITS_BAD)/$$copy) || { echo "the roll-up passed the $$copy copy"; exit 1; }; \
	done
