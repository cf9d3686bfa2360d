FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_TB ?= checks/four_state_tb.sv

# routed netlists as they stand, since this check never rebuilds the layout
FOUR_STATE_NETLISTS ?= $(ENGINE_DIR)/final.v $(SIGNED_TOP_DIR)/final.v
FOUR_STATE_SRAMS := $(addprefix models/,fakeram7_256x32.v fakeram7_128x64.v fakeram7_256x256.v fakeram_256x64.v fakeram7_2048x39.v)

# kit cell models
FOUR_STATE_KIT_CELLS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
FOUR_STATE_CELLS := $(FOUR_STATE_KIT_CELLS) $(FOUR_STATE_DIR)/cells/cells_L.v $(FOUR_STATE_DIR)/cells/cells_SL.v

# the kit models only the regular-Vt cells, and the other Vts have the same function under their own names
$(FOUR_STATE_DIR)/cells/cells_%.v: $(FOUR_STATE_KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@.part && mv $@.part $@

# runs: one for each reset released first, each from an unknown state, with its own pll_lo phase
FOUR_STATE_RUNS := core_first converter_first ring_first
four_state_args_core_first := +order=core +start=wide +lo_phase=0.9
four_state_args_converter_first := +order=converter +start=narrow +lo_phase=0.3
four_state_args_ring_first := +order=ring +start=wide +lo_phase=1.7

# bad inputs: the ring reset is never asserted, or channel 0's code is never written, so that its narrow-mode sums
# and the loop processor's results for it come from the code memory's power-up state
FOUR_STATE_BAD_RUNS := no_ring_reset no_code
four_state_args_no_ring_reset := $(four_state_args_core_first) +skip_ring_reset
four_state_args_no_code := $(four_state_args_converter_first) +skip_code

# simulator settings, one thread a run since the runs go side by side, with timing checks and paths off because the
# netlists run without delays
FOUR_STATE_THREADS ?= 1
FOUR_STATE_OPTIONS = $(foreach THREADS,$(FOUR_STATE_THREADS),$(SIM_THREADS))
FOUR_STATE_NETLIST_OPTIONS = $(FOUR_STATE_OPTIONS) $(SIM_NETLIST)
FOUR_STATE_GATE_PREREQUISITES := four-state-netlists $(FOUR_STATE_TB) $(FOUR_STATE_DIR)/gate.f $(FOUR_STATE_DIR)/cells/cells_L.v \
  $(FOUR_STATE_DIR)/cells/cells_SL.v

$(FOUR_STATE_DIR)/gate.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FOUR_STATE_CELLS) $(FOUR_STATE_SRAMS) $(FOUR_STATE_NETLISTS) $(FOUR_STATE_TB) > $@

$(FOUR_STATE_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +libext+.sv+.v $(addprefix -y ,$(sort $(patsubst %/,%,$(dir $(BENCH_RTL))))) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(FOUR_STATE_TB) > $@

# $(call four_state_runs,LEVEL,RUNS,OPTIONS) starts the runs side by side and waits for all of them; each leaves
# LEVEL_RUN.log, its exit status in LEVEL_RUN.status and its wall time in LEVEL_RUN.seconds
define four_state_runs
@start=$$(date +%s); \
$(foreach run,$(2),{ \
  run_start=$$(date +%s); \
  $(call simulate,$(FOUR_STATE_DIR)/$(1).f,four_state_tb,$(FOUR_STATE_SEED),+level=$(1) $(four_state_args_$(run)) $(3)) \
    > $(FOUR_STATE_DIR)/$(1)_$(run).log 2>&1; \
  echo $$? > $(FOUR_STATE_DIR)/$(1)_$(run).status; \
  echo $$(( $$(date +%s) - run_start )) > $(FOUR_STATE_DIR)/$(1)_$(run).seconds; \
} & ) wait; \
$(foreach run,$(2),$(call four_state_summary,$(1)_$(run));) \
echo "four-state: $(words $(2)) $(1) runs side by side in $$(( $$(date +%s) - start )) s"
endef

# the unknown samples and errors of a run, its summary, exit status and time
define four_state_summary
echo "== $(1)"; \
grep -E '^(unknown [a-z_]+ at|ERROR|further)' $(FOUR_STATE_DIR)/$(1).log | head -n 24; \
sed -n '/^four-state check of/,$$p' $(FOUR_STATE_DIR)/$(1).log | grep -v '^ '; \
echo "simulator exit $$(cat $(FOUR_STATE_DIR)/$(1).status) after $$(cat $(FOUR_STATE_DIR)/$(1).seconds) s, log in $(FOUR_STATE_DIR)/$(1).log"
endef

# a run passes when the simulator exits 0 and the summary ends with FOUR-STATE PASS
four_state_passed = [ "$$(cat $(FOUR_STATE_DIR)/$(1).status)" = 0 ] && \
  sed -n '/^four-state check of/,$$p' $(FOUR_STATE_DIR)/$(1).log | grep -v '^ ' | tail -n 1 | grep -qx 'FOUR-STATE PASS'

# every run of LEVEL must pass
define four_state_verdict
@failed=; \
$(foreach run,$(FOUR_STATE_RUNS),$(call four_state_passed,$(1)_$(run)) || failed="$$failed $(run)";) \
if [ -n "$$failed" ]; then echo "four-state: failing $(1) runs:$$failed"; exit 1; fi; \
echo "four-state: every $(1) run passed"
endef

.PHONY: four-state four-state-rtl four-state-bad four-state-netlists

four-state-netlists:
	@for netlist in $(FOUR_STATE_NETLISTS); do \
	  [ -s $$netlist ] || { echo "four-state: $$netlist is missing, so the gate-level check cannot run"; exit 1; }; \
	done
	@mkdir -p $(FOUR_STATE_DIR)
	@md5sum $(FOUR_STATE_NETLISTS) | tee $(FOUR_STATE_DIR)/netlists.md5

four-state: $(FOUR_STATE_GATE_PREREQUISITES)
	$(call four_state_runs,gate,$(FOUR_STATE_RUNS),$(FOUR_STATE_NETLIST_OPTIONS))
	$(call four_state_verdict,gate)

four-state-rtl: $(FOUR_STATE_DIR)/rtl.f
	$(call four_state_runs,rtl,$(FOUR_STATE_RUNS),$(FOUR_STATE_OPTIONS))
	$(call four_state_verdict,rtl)

# each bad run must fail, and on the unknown that its input causes: ring_out_valid without the ring reset, and
# ring_out_data without the code, first seen once the first epoch's loop processing is over
four-state-bad: $(FOUR_STATE_GATE_PREREQUISITES)
	$(call four_state_runs,gate,$(FOUR_STATE_BAD_RUNS),$(FOUR_STATE_NETLIST_OPTIONS))
	@for run in $(FOUR_STATE_BAD_RUNS); do \
	  log=$(FOUR_STATE_DIR)/gate_$$run.log; \
	  if [ "$$(cat $(FOUR_STATE_DIR)/gate_$$run.status)" = 0 ] || ! grep -qx 'FOUR-STATE FAIL: unknown control output' $$log; then \
	    echo "four-state-bad: the $$run run did not fail on an unknown control output"; exit 1; \
	  fi; \
	done
	@grep -q '^unknown ring_out_valid' $(FOUR_STATE_DIR)/gate_no_ring_reset.log \
	  || { echo "four-state-bad: the run without a ring reset reported no unknown ring_out_valid"; exit 1; }
	@awk '/^unknown/ { exit } /poll of 0004 gave/ { epoch = 1 } END { exit !epoch }' $(FOUR_STATE_DIR)/gate_no_code.log \
	  && grep -m 1 '^unknown' $(FOUR_STATE_DIR)/gate_no_code.log | grep -q '^unknown ring_out_data' \
	  || { echo "four-state-bad: the run without the code did not first fail on ring_out_data after the first epoch"; exit 1; }
	@echo "four-state-bad: both bad inputs were reported, as expected"

# the directed mode-change test on routed netlists, with the cell models of the gate-level runs above, in the
# simulator without delays
MODE_NETLISTS ?= $(ENGINE_DIR)/final.v $(SIGNED_TOP_DIR)/final.v
MODE_NETLIST_THREADS ?= 4

.PHONY: mode-change-netlist

mode-change-netlist: $(FOUR_STATE_DIR)/cells/cells_L.v $(FOUR_STATE_DIR)/cells/cells_SL.v
	@for netlist in $(MODE_NETLISTS); do \
	  [ -s $$netlist ] || { echo "mode change: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(BENCH_DIR)/logs
	@printf '%s\n' +define+NETLIST $(FOUR_STATE_CELLS) $(FOUR_STATE_SRAMS) $(MODE_NETLISTS) tb/mode_change_tb.sv \
	  > $(BENCH_DIR)/mode_change_netlist.f
	md5sum $(MODE_NETLISTS)
	$(call simulate,$(BENCH_DIR)/mode_change_netlist.f,mode_change_tb,$(BENCH_SEED),$(foreach THREADS,$(MODE_NETLIST_THREADS),$(SIM_THREADS)) \
	  $(SIM_NETLIST) +case=$(MODE_CASE) +seed=$(BENCH_SEED) +check_log=$(BENCH_DIR)/logs/mode_change_netlist.check) \
	  > $(BENCH_DIR)/logs/mode_change_netlist.log 2>&1; \
	  status=$$?; sed -n '/^mode change results/,$$p' $(BENCH_DIR)/logs/mode_change_netlist.log; \
	  [ $$status -eq 0 ] && grep -v '^- ' $(BENCH_DIR)/logs/mode_change_netlist.log | tail -n 1 | grep -qx 'MODE TEST PASS'
