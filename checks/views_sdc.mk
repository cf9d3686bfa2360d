VIEWS_SDC_DIR := $(BUILD)/views_sdc
VIEWS_SDC_BAD_DIR := $(VIEWS_SDC_DIR)/bad
VIEWS_SDC_CORNERS := slow typical fast
VIEWS_SDC_SESSIONS ?= 4
# The hand-off file holds the numbers that its session resolved, to 1e-6 ps, and names the same reference pins as
# the project's constraints resolve in a session alike, so only rounding may part them.
VIEWS_SDC_TOLERANCE_PS := 0.01

VIEWS_SDC_CASES := $(foreach corner,$(VIEWS_SDC_CORNERS),$(foreach mode,$(TOP_VIEW_MODES),$(corner)_$(mode)))
VIEWS_SDC_FIGURES := $(foreach side,project handoff,$(foreach case,$(VIEWS_SDC_CASES),$(VIEWS_SDC_DIR)/$(side)_$(case).txt))
VIEWS_SDC_INPUTS := checks/views_sdc.tcl $(TOP_VIEW_DIR)/final.v $(TOP_ENGINE_LEF) $(ENGINE_VIEWS)

# one openroad session on the final netlist and the corner's SPEF: $(call views_sdc_session,SDC_FILES,CORNER)
define views_sdc_session
@mkdir -p $(@D)
rm -f $@
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF)' \
CORNER_LIBS='$(TOP_CORNER_LIBS_$(2))' MACRO_LIBS='$(TOP_MACRO_LIBS) $(ENGINE_DIR)/$(ENGINE)_$(2).lib' \
DESIGN=$(TOP) NETLIST='$(TOP_VIEW_DIR)/final.v' SPEF='$(TOP_VIEW_DIR)/views/$(2).spef' SDC_FILES='$(1)' OUT_FILE='$@.part' \
	$(OPENROAD) checks/views_sdc.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
mv $@.part $@
endef

# the project's constraints as sign-off reads each mode, and the mode's hand-off file
$(VIEWS_SDC_DIR)/project_%.txt: $(VIEWS_SDC_INPUTS) $(TOP_MODE_SDCS) $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) \
		signoff/$(TOP).toml | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(call views_sdc_session,$(call mode_sdcs,$(TOP)),$(session_corner))

$(VIEWS_SDC_DIR)/handoff_%.txt: $(VIEWS_SDC_INPUTS) $(TOP_HANDOFF_SDCS) | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(call views_sdc_session,$(TOP_VIEW_DIR)/views/$(TOP)_$(session_mode)_$(session_corner).sdc,$(session_corner))

views_sdc_compare = $(PYTHON) checks/views_sdc.py --tolerance-ps $(VIEWS_SDC_TOLERANCE_PS)

.PHONY: views-sdc views-sdc-bad

# a session that fails leaves no figures, which the comparison reports as not measured
views-sdc:
	@mkdir -p $(VIEWS_SDC_DIR)
	-$(MAKE) --no-print-directory -k -j $(VIEWS_SDC_SESSIONS) $(VIEWS_SDC_FIGURES)
	$(views_sdc_compare) $(foreach case,$(VIEWS_SDC_CASES),\
		--pair $(case) $(VIEWS_SDC_DIR)/project_$(case).txt $(VIEWS_SDC_DIR)/handoff_$(case).txt) \
		--handoff-sdc $(TOP_HANDOFF_SDCS) --summary $(VIEWS_SDC_DIR)/summary.txt

# bad inputs: the wide mode's hand-off file without the setup output delay of pps_out, and with ring_clk at 19 ns
$(VIEWS_SDC_BAD_DIR)/no_output_delay.sdc: $(TOP_VIEW_DIR)/views/$(TOP)_wide_slow.sdc
	@mkdir -p $(@D)
	grep -v '^set_output_delay .* -max .*\[get_ports {pps_out}\]$$' $< > $@.part
	[ $$(( $$(wc -l < $<) - $$(wc -l < $@.part) )) -eq 1 ]
	mv $@.part $@

$(VIEWS_SDC_BAD_DIR)/ring_period.sdc: $(TOP_VIEW_DIR)/views/$(TOP)_wide_slow.sdc
	@mkdir -p $(@D)
	sed 's/^create_clock -name ring_clk -period 20000\.0* /create_clock -name ring_clk -period 19000.000000 /' $< > $@.part
	[ $$(diff $< $@.part | grep -c '^>') -eq 1 ]
	mv $@.part $@

$(VIEWS_SDC_BAD_DIR)/%_slow_wide.txt: $(VIEWS_SDC_BAD_DIR)/%.sdc $(VIEWS_SDC_INPUTS) | $(LIBS_SS)
	$(call views_sdc_session,$<,slow)

views-sdc-bad:
	$(MAKE) --no-print-directory -j $(VIEWS_SDC_SESSIONS) $(VIEWS_SDC_DIR)/project_slow_wide.txt \
		$(VIEWS_SDC_BAD_DIR)/no_output_delay_slow_wide.txt $(VIEWS_SDC_BAD_DIR)/ring_period_slow_wide.txt
	$(views_sdc_compare) --expect-differences \
		--pair no_output_delay $(VIEWS_SDC_DIR)/project_slow_wide.txt $(VIEWS_SDC_BAD_DIR)/no_output_delay_slow_wide.txt \
		--pair ring_period $(VIEWS_SDC_DIR)/project_slow_wide.txt $(VIEWS_SDC_BAD_DIR)/ring_period_slow_wide.txt \
		--summary $(VIEWS_SDC_BAD_DIR)/summary.txt
	@echo "views-sdc-bad: the comparison caught both bad inputs"
