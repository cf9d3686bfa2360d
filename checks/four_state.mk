FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_SEED ?= 1
FOUR_STATE_TB := checks/four_state_tb.sv

# routed netlists as they stand, since this check never rebuilds the layout
FOUR_STATE_NETLISTS ?= $(BUILD)/corr_engine/final.v $(BUILD)/mica_bb/final.v
FOUR_STATE_SRAMS := $(addprefix models/,fakeram7_256x32.v fakeram7_128x64.v fakeram7_256x256.v fakeram_256x64.v fakeram7_2048x39.v)

# kit cell models
FOUR_STATE_KIT_CELLS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
FOUR_STATE_CELLS := $(FOUR_STATE_KIT_CELLS) $(FOUR_STATE_DIR)/cells/cells_L.v $(FOUR_STATE_DIR)/cells/cells_SL.v

# the kit models only the regular-Vt cells, and the other Vts have the same function under their own names
$(FOUR_STATE_DIR)/cells/cells_%.v: $(FOUR_STATE_KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@.part && mv $@.part $@

# simulator settings, with timing checks and paths off because the netlists run without delays
FOUR_STATE_OPTIONS = $(SIM_THREADS)
FOUR_STATE_NETLIST_OPTIONS = $(FOUR_STATE_OPTIONS) $(SIM_NETLIST)

$(FOUR_STATE_DIR)/gate.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FOUR_STATE_CELLS) $(FOUR_STATE_SRAMS) $(FOUR_STATE_NETLISTS) $(FOUR_STATE_TB) > $@

$(FOUR_STATE_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +libext+.sv+.v $(addprefix -y ,$(sort $(patsubst %/,%,$(dir $(BENCH_RTL))))) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(FOUR_STATE_TB) > $@

# $(call four_state_run,NAME,LEVEL,OPTIONS) runs the testbench, prints its summary and keeps the exit status in NAME.status
define four_state_run
@start=$$(date +%s); \
$(call simulate,$(FOUR_STATE_DIR)/$(2).f,four_state_tb,$(FOUR_STATE_SEED),+level=$(2) $(3)) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
status=$$?; echo $$status > $(FOUR_STATE_DIR)/$(1).status; \
grep -E '^(unknown [a-z_]+ at|ERROR|further)' $(FOUR_STATE_DIR)/$(1).log | head -n 24; \
sed -n '/^four-state check of/,$$p' $(FOUR_STATE_DIR)/$(1).log | grep -v '^ '; \
echo "simulator exit $$status after $$(( $$(date +%s) - start )) s, log in $(FOUR_STATE_DIR)/$(1).log"
endef

# a run passes when the simulator exits 0 and the summary ends with FOUR-STATE PASS
four_state_passed = [ "$$(cat $(FOUR_STATE_DIR)/$(1).status)" = 0 ] && \
  sed -n '/^four-state check of/,$$p' $(FOUR_STATE_DIR)/$(1).log | grep -v '^ ' | tail -n 1 | grep -qx 'FOUR-STATE PASS'

.PHONY: four-state four-state-rtl four-state-bad four-state-netlists

four-state-netlists:
	@for netlist in $(FOUR_STATE_NETLISTS); do \
	  [ -s $$netlist ] || { echo "four-state: $$netlist is missing, so the gate-level check cannot run"; exit 1; }; \
	done
	@mkdir -p $(FOUR_STATE_DIR)
	@md5sum $(FOUR_STATE_NETLISTS) | tee $(FOUR_STATE_DIR)/netlists.md5

four-state: four-state-netlists $(FOUR_STATE_DIR)/gate.f $(FOUR_STATE_DIR)/cells/cells_L.v $(FOUR_STATE_DIR)/cells/cells_SL.v
	$(call four_state_run,gate,gate,$(FOUR_STATE_NETLIST_OPTIONS))
	@$(call four_state_passed,gate)

four-state-rtl: $(FOUR_STATE_DIR)/rtl.f
	$(call four_state_run,rtl,rtl,$(FOUR_STATE_OPTIONS))
	@$(call four_state_passed,rtl)

# the ring reset is never asserted, so the ring nodes keep their power-up state, and the target passes only when the check reports it
four-state-bad: four-state-netlists $(FOUR_STATE_DIR)/gate.f $(FOUR_STATE_DIR)/cells/cells_L.v $(FOUR_STATE_DIR)/cells/cells_SL.v
	$(call four_state_run,bad,gate,$(FOUR_STATE_NETLIST_OPTIONS) +skip_ring_reset)
	@if $(call four_state_passed,bad); then echo "four-state-bad: the check passed a run without a ring reset"; exit 1; fi
	@[ "$$(cat $(FOUR_STATE_DIR)/bad.status)" != 0 ] && grep -q '^unknown ring_out_valid' $(FOUR_STATE_DIR)/bad.log \
	  && grep -qx 'FOUR-STATE FAIL: unknown control output' $(FOUR_STATE_DIR)/bad.log \
	  || { echo "four-state-bad: the run failed without reporting an unknown ring_out_valid"; exit 1; }
	@echo "four-state-bad: the unknown ring_out_valid was reported, as expected"
