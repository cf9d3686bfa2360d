BENCH_DIR ?= $(BUILD)/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.8146
BENCH_CASES ?= $(filter-out mode_change,$(notdir $(wildcard tests/cases/*)))
BENCH_JOBS ?= 4
MODE_CASE ?= mode_change

# the design description's file list, so that the benches build what sign-off builds
BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mica_bb.json"))["files"]))')

# a project model is taken where one exists, else a copy of the kit's model that writes plainly, since the kit's ORs each write into the old word
BENCH_RAMS := fakeram7_256x32 fakeram7_256x256 fakeram_256x64 fakeram7_2048x39
BENCH_CELL_MODELS ?= $(foreach group,AO INVBUF SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
BENCH_MODELS := $(foreach ram,$(BENCH_RAMS),$(or $(wildcard models/$(ram).v),$(BENCH_DIR)/models/$(ram).v)) \
  models/fakeram7_128x64.v tb/cells/icg_cell.v $(BENCH_CELL_MODELS)

$(BENCH_DIR)/models/%.v: $(PLATFORM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	@! grep -q 'mem\[addr_in\] <= (wd_in) |' $@

BENCH_VERILATOR_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --timescale 1ns/1ps

# the file list is rewritten only when it changes; modules missing from it are sought in the RTL folders, as sign-off does
define bench_file_list
$(BENCH_DIR)/$(1).f: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' +libext+.sv+.v $(addprefix -y ,$(sort $(patsubst %/,%,$(dir $(BENCH_RTL))))) \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/$(1).sv > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BENCH_DIR)/$(1)/V$(1): $(BENCH_DIR)/$(1).f $(BENCH_MODELS) $(BENCH_RTL) tb/$(1).sv
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(1) -Mdir $(BENCH_DIR)/$(1) \
	  -f $(BENCH_DIR)/$(1).f > $(BENCH_DIR)/$(1).build.log 2>&1 || { tail -40 $(BENCH_DIR)/$(1).build.log; exit 1; }
endef
$(eval $(call bench_file_list,mica_bb_tb))
$(eval $(call bench_file_list,mode_change_tb))

# a case passes when the last line of its log is BENCH PASS
bench_verdict = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-sim mode-change mode-change-sim mode-change-bad

bench: $(BENCH_DIR)/mica_bb_tb/Vmica_bb_tb
	@mkdir -p $(BENCH_DIR)/logs
	@failed=; for case in $(BENCH_CASES); do \
	  log=$(BENCH_DIR)/logs/$$case.log; start=$$(date +%s%N); \
	  $(BENCH_DIR)/mica_bb_tb/Vmica_bb_tb +case=$$case +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  wall=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$$log); then verdict=pass; else verdict=FAIL; failed="$$failed $$case"; fi; \
	  printf '%-24s %-4s %8d ms  %s\n' $$case $$verdict $$wall "$$(grep -h 'us simulated' $$log | sed 's/.*samples driven, //')"; \
	done; \
	if [ -n "$$failed" ]; then echo "failing cases:$$failed"; exit 1; fi

bench-sim: $(BENCH_DIR)/mica_bb_tb.f
	@mkdir -p $(BENCH_DIR)/logs
	@failed=; for case in $(BENCH_CASES); do \
	  log=$(BENCH_DIR)/logs/$$case.sim.log; \
	  $(call simulate,$(BENCH_DIR)/mica_bb_tb.f,mica_bb_tb,$(BENCH_SEED),+case=$$case +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_verdict,$$log); then echo "$$case pass"; \
	  else echo "$$case FAIL (exit $$status)"; failed="$$failed $$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failing cases:$$failed"; exit 1; fi

mode-change: $(BENCH_DIR)/mode_change_tb/Vmode_change_tb
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_DIR)/mode_change_tb/Vmode_change_tb +case=$(MODE_CASE) +seed=$(BENCH_SEED) \
	  +check_log=$(BENCH_DIR)/logs/mode_change.check > $(BENCH_DIR)/logs/mode_change.log 2>&1; \
	  sed -n '/^mode change results/,$$p' $(BENCH_DIR)/logs/mode_change.log; \
	  grep -v '^- ' $(BENCH_DIR)/logs/mode_change.log | tail -n 1 | grep -qx 'MODE TEST PASS'

# one context write undone in the memory model, from the start of the chosen context read on; the model's context
# check must find reads that equal no state
MODE_LOSE_READ ?= 400

mode-change-bad: $(BENCH_DIR)/mode_change_tb/Vmode_change_tb
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_DIR)/mode_change_tb/Vmode_change_tb +case=$(MODE_CASE) +seed=$(BENCH_SEED) +lose_read=$(MODE_LOSE_READ) \
	  +check_log=$(BENCH_DIR)/logs/mode_change_bad.check > $(BENCH_DIR)/logs/mode_change_bad.log 2>&1; \
	  grep -E '^(planted bug|model check)' $(BENCH_DIR)/logs/mode_change_bad.log; \
	  grep -q '^planted bug: ' $(BENCH_DIR)/logs/mode_change_bad.log && \
	  grep -Eq '^model check: [0-9]+ context reads, .*, [1-9][0-9]* equal no state$$' $(BENCH_DIR)/logs/mode_change_bad.log && \
	  grep -v '^- ' $(BENCH_DIR)/logs/mode_change_bad.log | tail -n 1 | grep -qx 'MODE TEST FAIL'

mode-change-sim: $(BENCH_DIR)/mode_change_tb.f
	@mkdir -p $(BENCH_DIR)/logs
	$(call simulate,$(BENCH_DIR)/mode_change_tb.f,mode_change_tb,$(BENCH_SEED),+case=$(MODE_CASE) +seed=$(BENCH_SEED) \
	  +check_log=$(BENCH_DIR)/logs/mode_change.sim.check) \
	  > $(BENCH_DIR)/logs/mode_change.sim.log 2>&1; \
	  status=$$?; sed -n '/^mode change results/,$$p' $(BENCH_DIR)/logs/mode_change.sim.log; \
	  [ $$status -eq 0 ] && grep -v '^- ' $(BENCH_DIR)/logs/mode_change.sim.log | tail -n 1 | grep -qx 'MODE TEST PASS'

# unit testbenches, each on the design's file list; the loop processor's runs on vectors from its own generator and
# is left out. RTL_ROOT takes the RTL from another folder laid out as rtl/, for a run on an earlier release.
UNIT_DIR ?= $(BENCH_DIR)/unit
UNIT_SEED ?= 1
UNIT_BENCHES ?= $(filter-out loop_processor_unit_tb,$(basename $(notdir $(wildcard tb/unit/*_tb.sv))))
RTL_ROOT ?= rtl
UNIT_RTL = $(patsubst rtl/%,$(RTL_ROOT)/%,$(BENCH_RTL))

# listed misses, each of which fails the target only if it passes; none is listed at present
UNIT_MISSES ?=

# a bench passes when the simulator exits 0 and its last line is TEST PASS or a count of passes with none failed
unit_verdict = grep -v '^- ' $(1) | grep -v '^ *$$' | tail -n 1 | grep -Eqx 'TEST PASS|([a-z_ ]+: )?[1-9][0-9]* passed, 0 failed'

.PHONY: unit unit-timescale

unit: $(BENCH_MODELS)
	@mkdir -p $(UNIT_DIR)
	@failed=; for bench in $(UNIT_BENCHES); do \
	  printf '%s\n' +libext+.sv+.v $(addprefix -y ,$(sort $(patsubst %/,%,$(dir $(UNIT_RTL))))) -y tb/unit \
	    $(BENCH_MODELS) $(UNIT_RTL) tb/unit/$$bench.sv > $(UNIT_DIR)/$$bench.f; \
	  log=$(UNIT_DIR)/$$bench.log; \
	  $(call simulate,$(UNIT_DIR)/$$bench.f,$$bench,$(UNIT_SEED),$(SIM_THREADS) +seed=$(UNIT_SEED)) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call unit_verdict,$$log); then verdict=pass; else verdict=FAIL; fi; \
	  case " $(UNIT_MISSES) " in \
	    *" $$bench "*) echo "$$bench $$verdict (exit $$status), listed miss"; \
	      [ $$verdict = FAIL ] || failed="$$failed $$bench"; ;; \
	    *) echo "$$bench $$verdict (exit $$status)"; [ $$verdict = pass ] || failed="$$failed $$bench"; ;; \
	  esac; \
	done; \
	if [ -n "$$failed" ]; then echo "unit benches against their verdict:$$failed"; exit 1; fi

unit-timescale:
	@$(MAKE) --no-print-directory unit UNIT_BENCHES=timescale_tb
