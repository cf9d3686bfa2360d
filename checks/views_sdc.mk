VIEWS_SDC_DIR := $(BUILD)/views_sdc
VIEWS_SDC_BAD_DIR := $(VIEWS_SDC_DIR)/bad
VIEWS_SDC_LEVELS := top engine
VIEWS_SDC_CORNERS := slow typical fast
VIEWS_SDC_MODES := wide narrow shift
VIEWS_SDC_SESSIONS ?= 4
# The hand-off file holds the numbers that its session resolved, to 1e-6 ps, and names the same reference pins as
# the project's constraints resolve in a session alike, so only rounding may part them.
VIEWS_SDC_TOLERANCE_PS := 0.01

# each level: its design, the folder of its database and views, and its macros
VIEWS_SDC_DESIGN_top := $(TOP)
VIEWS_SDC_FOLDER_top := $(TOP_VIEW_DIR)
VIEWS_SDC_MACRO_LEFS_top := $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF)
views_sdc_macro_libs_top = $(TOP_MACRO_LIBS) $(ENGINE_DIR)/$(ENGINE)_$(1).lib
VIEWS_SDC_HANDOFF_top := $(TOP_HANDOFF_SDCS)
VIEWS_SDC_DESIGN_engine := $(ENGINE)
VIEWS_SDC_FOLDER_engine := $(ENGINE_DIR)
VIEWS_SDC_MACRO_LEFS_engine :=
views_sdc_macro_libs_engine =
VIEWS_SDC_HANDOFF_engine := $(ENGINE_HANDOFF_SDCS)

VIEWS_SDC_CASES := $(foreach level,$(VIEWS_SDC_LEVELS),$(foreach corner,$(VIEWS_SDC_CORNERS),\
	$(foreach mode,$(VIEWS_SDC_MODES),$(level)_$(corner)_$(mode))))
VIEWS_SDC_FIGURES := $(foreach side,project handoff,$(foreach case,$(VIEWS_SDC_CASES),$(VIEWS_SDC_DIR)/$(side)_$(case).txt))

# one openroad session on a level's final netlist and the corner's SPEF: $(call views_sdc_session,LEVEL,SDC_FILES,CORNER)
define views_sdc_session
@mkdir -p $(@D)
rm -f $@
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(VIEWS_SDC_MACRO_LEFS_$(1))' \
CORNER_LIBS='$(VIEW_CORNER_LIBS_$(3))' MACRO_LIBS='$(call views_sdc_macro_libs_$(1),$(3))' \
DESIGN=$(VIEWS_SDC_DESIGN_$(1)) NETLIST='$(VIEWS_SDC_FOLDER_$(1))/final.v' SPEF='$(VIEWS_SDC_FOLDER_$(1))/views/$(3).spef' \
SDC_FILES='$(2)' OUT_FILE='$@.part' \
	$(OPENROAD) checks/views_sdc.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
mv $@.part $@
endef

# the project's constraints as sign-off reads each mode, and the mode's hand-off file; the stem is CORNER_MODE
# the project's side reads the SPEF that the views' sessions extract, so it waits for the views
define views_sdc_rules
$(VIEWS_SDC_DIR)/project_$(1)_%.txt: checks/views_sdc.tcl $(VIEWS_SDC_FOLDER_$(1))/final.v $(VIEWS_SDC_HANDOFF_$(1)) \
		$(wildcard constraints/$(VIEWS_SDC_DESIGN_$(1))_*.sdc) signoff/$(VIEWS_SDC_DESIGN_$(1)).toml | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$$(call views_sdc_session,$(1),$$(call mode_sdcs,$(VIEWS_SDC_DESIGN_$(1))),$$(session_corner))

$(VIEWS_SDC_DIR)/handoff_$(1)_%.txt: checks/views_sdc.tcl $(VIEWS_SDC_FOLDER_$(1))/final.v $(VIEWS_SDC_HANDOFF_$(1)) \
		| $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$$(call views_sdc_session,$(1),$(VIEWS_SDC_FOLDER_$(1))/views/$(VIEWS_SDC_DESIGN_$(1))_$$(session_mode)_$$(session_corner).sdc,$$(session_corner))
endef
$(foreach level,$(VIEWS_SDC_LEVELS),$(eval $(call views_sdc_rules,$(level))))

views_sdc_compare = $(PYTHON) checks/views_sdc.py --tolerance-ps $(VIEWS_SDC_TOLERANCE_PS)

.PHONY: views-sdc views-sdc-bad

# a session that fails leaves no figures, which the comparison reports as not measured
views-sdc:
	@mkdir -p $(VIEWS_SDC_DIR)
	-$(MAKE) --no-print-directory -k -j $(VIEWS_SDC_SESSIONS) $(VIEWS_SDC_FIGURES)
	$(views_sdc_compare) $(foreach case,$(VIEWS_SDC_CASES),\
		--pair $(case) $(VIEWS_SDC_DIR)/project_$(case).txt $(VIEWS_SDC_DIR)/handoff_$(case).txt) \
		--handoff-sdc $(TOP_HANDOFF_SDCS) $(ENGINE_HANDOFF_SDCS) --summary $(VIEWS_SDC_DIR)/summary.txt

# bad inputs: the top's wide-mode slow file without the setup output delay of pps_out, and with ring_clk at 19 ns
VIEWS_SDC_BAD_SOURCE := $(TOP_VIEW_DIR)/views/$(TOP)_wide_slow.sdc

$(VIEWS_SDC_BAD_DIR)/no_output_delay.sdc: $(VIEWS_SDC_BAD_SOURCE)
	@mkdir -p $(@D)
	grep -v '^set_output_delay .* -max .*\[get_ports {pps_out}\]$$' $< > $@.part
	[ $$(( $$(wc -l < $<) - $$(wc -l < $@.part) )) -eq 1 ]
	mv $@.part $@

$(VIEWS_SDC_BAD_DIR)/ring_period.sdc: $(VIEWS_SDC_BAD_SOURCE)
	@mkdir -p $(@D)
	sed 's/^create_clock -name ring_clk -period 20000\.0* /create_clock -name ring_clk -period 19000.000000 /' $< > $@.part
	[ $$(diff $< $@.part | grep -c '^>') -eq 1 ]
	mv $@.part $@

$(VIEWS_SDC_BAD_DIR)/%.txt: $(VIEWS_SDC_BAD_DIR)/%.sdc checks/views_sdc.tcl $(TOP_VIEW_DIR)/final.v | $(LIBS_SS)
	$(call views_sdc_session,top,$<,slow)

views-sdc-bad:
	$(MAKE) --no-print-directory -j $(VIEWS_SDC_SESSIONS) $(VIEWS_SDC_DIR)/project_top_slow_wide.txt \
		$(VIEWS_SDC_BAD_DIR)/no_output_delay.txt $(VIEWS_SDC_BAD_DIR)/ring_period.txt
	$(views_sdc_compare) --expect-differences \
		--pair no_output_delay $(VIEWS_SDC_DIR)/project_top_slow_wide.txt $(VIEWS_SDC_BAD_DIR)/no_output_delay.txt \
		--pair ring_period $(VIEWS_SDC_DIR)/project_top_slow_wide.txt $(VIEWS_SDC_BAD_DIR)/ring_period.txt \
		--summary $(VIEWS_SDC_BAD_DIR)/summary.txt
	@echo "views-sdc-bad: the comparison caught both bad inputs"
