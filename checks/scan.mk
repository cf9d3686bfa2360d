SCAN_DIR := $(BUILD)/scan_shift
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 900
SCAN_CELL_SOURCES := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MEMORY_MODELS := $(sort $(wildcard models/fakeram*.v))
SCAN_ENGINE_NETLIST := $(ENGINE_DIR)/final.v
SCAN_ENGINE_CHAINS := $(ENGINE_DIR)/scan_chains.txt
SCAN_TOP_NETLIST := $(SIGNED_TOP_DIR)/final.v
SCAN_TOP_CHAINS := $(SIGNED_TOP_DIR)/scan_chains.txt

$(SCAN_DIR)/cells.v: tb/scan/cell_models.py $(SCAN_CELL_SOURCES)
	@mkdir -p $(@D)
	$(PYTHON) tb/scan/cell_models.py $@ $(SCAN_CELL_SOURCES)

# the layout's outputs are only read here, so they are checked by hand rather than made prerequisites
# that could start a rebuild
scan_inputs = @for file in $(1); do [ -s $$file ] || { echo "scan shift: $$file is missing"; exit 1; }; done

# expected shift of each port, from the chain lists: $(call scan_engine_expectations,FILE) and the top's alike
scan_engine_expectations = $(PYTHON) tb/scan/shift_expectations.py $(1) --rtl rtl/engine/corr_engine.sv \
  --chains $(SCAN_ENGINE_CHAINS)
scan_top_expectations = $(PYTHON) tb/scan/shift_expectations.py $(1) --rtl rtl/top/mica_bb.sv \
  --chains $(SCAN_TOP_CHAINS) --block corr_engine=$(SCAN_ENGINE_CHAINS)

# shift run: $(call scan_shift_run,RUN,TESTBENCH,NETLISTS,EXPECTATIONS)
# the run passes when the simulator exits 0 and the testbench prints its pass line
define scan_shift_run
@mkdir -p $(SCAN_DIR)/$(1)
@printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MEMORY_MODELS) $(3) tb/scan/scan_shift_check.sv tb/scan/$(2).sv \
  > $(SCAN_DIR)/$(1)/files.f
@echo "scan shift: $(1) on $(3)"
@start=$$(date +%s); \
  timeout $(SCAN_TIMEOUT) $(call simulate,$(SCAN_DIR)/$(1)/files.f,$(2),$(SCAN_SEED),+expect=$(4)) \
    > $(SCAN_DIR)/$(1)/shift.log 2>&1; \
  status=$$?; \
  echo "$$status" > $(SCAN_DIR)/$(1)/status; \
  sed -n '/^port  length/,/^SCAN SHIFT/p' $(SCAN_DIR)/$(1)/shift.log; \
  grep -q '^port  length' $(SCAN_DIR)/$(1)/shift.log || tail -n 20 $(SCAN_DIR)/$(1)/shift.log; \
  echo "scan shift: $(1) exit $$status after $$(( $$(date +%s) - start )) s"
endef

scan_shift_passed = [ "$$(cat $(SCAN_DIR)/$(1)/status)" = 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/shift.log

.PHONY: scan-shift scan-shift-engine scan-shift-top scan-shift-bad

scan-shift-engine: $(SCAN_DIR)/cells.v
	$(call scan_inputs,$(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS))
	@mkdir -p $(SCAN_DIR)/engine
	@$(call scan_engine_expectations,$(SCAN_DIR)/engine/expected.txt)
	$(call scan_shift_run,engine,corr_engine_shift_tb,$(SCAN_ENGINE_NETLIST),$(SCAN_DIR)/engine/expected.txt)
	@$(call scan_shift_passed,engine)

scan-shift-top: $(SCAN_DIR)/cells.v
	$(call scan_inputs,$(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS))
	@mkdir -p $(SCAN_DIR)/top
	@$(call scan_top_expectations,$(SCAN_DIR)/top/expected.txt)
	$(call scan_shift_run,top,mica_bb_shift_tb,$(SCAN_ENGINE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_DIR)/top/expected.txt)
	@$(call scan_shift_passed,top)

scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-engine || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	if [ $$status = 0 ]; then echo "SCAN SHIFT PASS: engine and top"; else echo "SCAN SHIFT FAIL"; fi; \
	exit $$status

# the same runs on copies with chains 1 to 3 broken at each level; this passes only when the runs fail and
# every port reports what break_chains.py predicts
scan_verdicts_match = sed -n '/^port  length/,/^SCAN SHIFT/p' $(SCAN_DIR)/$(1)/shift.log \
  | awk 'NR > 1 && NF >= 8 && $$1 ~ /^[0-9]+$$/ { result = $$8; for (i = 9; i <= NF; i++) result = result " " $$i; print $$1, result }' \
  | diff $(SCAN_DIR)/$(1)/verdicts.txt - && echo "scan shift: $(1) failed as predicted"

scan-shift-bad: $(SCAN_DIR)/cells.v
	$(call scan_inputs,$(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS))
	@mkdir -p $(SCAN_DIR)/engine_bad $(SCAN_DIR)/top_bad
	@$(call scan_engine_expectations,$(SCAN_DIR)/engine_bad/expected.txt)
	@$(PYTHON) tb/scan/break_chains.py $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS) $(SCAN_DIR)/engine_bad/final.v \
	  $(SCAN_DIR)/engine_bad/verdicts.txt --ports 4
	$(call scan_shift_run,engine_bad,corr_engine_shift_tb,$(SCAN_DIR)/engine_bad/final.v,$(SCAN_DIR)/engine_bad/expected.txt)
	@! { $(call scan_shift_passed,engine_bad); }
	@$(call scan_verdicts_match,engine_bad)
	@$(call scan_top_expectations,$(SCAN_DIR)/top_bad/expected.txt)
	@$(PYTHON) tb/scan/break_chains.py $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_DIR)/top_bad/final.v \
	  $(SCAN_DIR)/top_bad/verdicts.txt --ports 36
	$(call scan_shift_run,top_bad,mica_bb_shift_tb,$(SCAN_ENGINE_NETLIST) $(SCAN_DIR)/top_bad/final.v,$(SCAN_DIR)/top_bad/expected.txt)
	@! { $(call scan_shift_passed,top_bad); }
	@$(call scan_verdicts_match,top_bad)
