ENGINE := corr_engine
ENGINE_DIR := $(BUILD)/$(ENGINE)
ENGINE_COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
ENGINE_RTL ?= $(filter %_pkg.sv,$(ENGINE_COMMON_RTL)) $(filter-out %_pkg.sv,$(ENGINE_COMMON_RTL)) \
	$(sort $(wildcard rtl/engine/*.sv))
ENGINE_SDC := constraints/corr_engine_wide.sdc
ENGINE_SDC_FILES := $(ENGINE_SDC) constraints/corr_engine_functional.sdc
ENGINE_SHIFT_SDC := constraints/corr_engine_shift.sdc
ENGINE_MODE_SDC_FILES := $(ENGINE_SDC_FILES) $(ENGINE_SHIFT_SDC)

# floorplan
ENGINE_UTILIZATION := 58
ENGINE_DIE_WIDTH := 73.926
ENGINE_DIE_HEIGHT := 49.410
ENGINE_CORE_MARGIN := 1.08
ENGINE_PIN_EDGE := east
ENGINE_PIN_LAYER := M4
ENGINE_SIGNAL_LAYERS := M2-M6
ENGINE_CLOCK_LAYERS := M5-M6
ENGINE_SUPPLY_LAYER := M6
ENGINE_TAP_CELL := TAPCELL_ASAP7_75t_R
ENGINE_TAP_DISTANCE := 25

# placement and scan
ENGINE_PLACE_DENSITY := 0.62
ENGINE_SCAN_CHAINS := 4

ENGINE_FLOORPLAN_SCRIPTS := flow/engine_floorplan.tcl flow/engine_pdn.tcl flow/scan_swap.tcl flow/scan_cells.tcl flow/read_kit.tcl
ENGINE_PLACE_SCRIPTS := flow/engine_place.tcl flow/scan_stitch.tcl flow/scan_cells.tcl \
	flow/read_kit.tcl

# clock tree and timing repair, in ps
ENGINE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
ENGINE_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
ENGINE_CLOCK_MAX_SKEW := 20
ENGINE_SETUP_MARGIN := 10
ENGINE_HOLD_MARGIN := 15
ENGINE_CTS_SCRIPTS := flow/engine_cts.tcl flow/read_corners.tcl flow/read_modes.tcl

# routing and fill
ENGINE_ROUTE_ADJUSTMENT := 0.25
ENGINE_ROUTE_SCRIPTS := flow/engine_route.tcl flow/read_corners.tcl flow/read_modes.tcl
ENGINE_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ENGINE_FINISH_SCRIPTS := flow/engine_finish.tcl flow/read_corners.tcl flow/read_modes.tcl

# hand-off views
ENGINE_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
ENGINE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_VIEW_SDC := $(ENGINE_DIR)/model_constraints/corr_engine_wide.sdc
ENGINE_HANDOFF_SDC_FILES := $(ENGINE_MODE_SDC_FILES) constraints/corr_engine_narrow.sdc constraints/corr_engine_scan_idle.sdc
ENGINE_VIEWS := $(foreach corner,slow typical fast,$(ENGINE_DIR)/$(ENGINE)_$(corner).lib) $(ENGINE_DIR)/$(ENGINE).lef
ENGINE_VIEW_MODES := wide narrow shift
ENGINE_HANDOFF_SDCS := $(foreach mode,$(ENGINE_VIEW_MODES),$(foreach corner,slow typical fast,\
	$(ENGINE_DIR)/views/$(ENGINE)_$(mode)_$(corner).sdc))
ENGINE_SIGNOFF_SDCS_wide := constraints/corr_engine_wide.sdc constraints/corr_engine_scan_idle.sdc
ENGINE_SIGNOFF_SDCS_narrow := constraints/corr_engine_narrow.sdc constraints/corr_engine_scan_idle.sdc
ENGINE_SIGNOFF_SDCS_shift := $(ENGINE_SHIFT_SDC)
VIEW_CORNER_LIBS_slow := $(LIBS_SS)
VIEW_CORNER_LIBS_typical := $(LIBS_TT)
VIEW_CORNER_LIBS_fast := $(LIBS_FF)
# the constraint sessions run on one thread each, so four go side by side
HANDOFF_SDC_SESSIONS ?= 4

# hand-off constraints of a mode at a corner, the stem being MODE_CORNER:
# $(call handoff_sdc,DESIGN,DATABASE_DIR,MODE_SDCS,MACRO_LEFS,MACRO_LIBS)
# Each is written by write_sdc in a session that reads the final netlist, the corner's SPEF and the mode's constraints
# as sign-off does, so that every port budget names the reference pin picked at that corner and nothing is sourced.
handoff_corner = $(lastword $(subst _, ,$*))
define handoff_sdc
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(4)' CORNER_LIBS='$(VIEW_CORNER_LIBS_$(handoff_corner))' \
MACRO_LIBS='$(5)' DESIGN=$(1) NETLIST='$(2)/final.v' SPEF='$(2)/views/$(handoff_corner).spef' SDC_FILES='$(3)' \
OUT_FILE='$@.part' $(OPENROAD) flow/handoff_sdc.tcl > $(2)/handoff_sdc_$*.log 2>&1 \
	|| { tail -20 $(2)/handoff_sdc_$*.log; exit 1; }
mv $@.part $@
endef

$(ENGINE_DIR)/%: export DESIGN := $(ENGINE)
$(ENGINE_DIR)/%: export SDC_FILE := $(ENGINE_SDC)
$(ENGINE_DIR)/%: export SHIFT_SDC_FILE := $(ENGINE_SHIFT_SDC)
$(ENGINE_DIR)/%: export DIE_WIDTH := $(ENGINE_DIE_WIDTH)
$(ENGINE_DIR)/%: export DIE_HEIGHT := $(ENGINE_DIE_HEIGHT)
$(ENGINE_DIR)/%: export CORE_MARGIN := $(ENGINE_CORE_MARGIN)
$(ENGINE_DIR)/%: export PIN_EDGE := $(ENGINE_PIN_EDGE)
$(ENGINE_DIR)/%: export PIN_LAYER := $(ENGINE_PIN_LAYER)
$(ENGINE_DIR)/%: export SIGNAL_LAYERS := $(ENGINE_SIGNAL_LAYERS)
$(ENGINE_DIR)/%: export CLOCK_LAYERS := $(ENGINE_CLOCK_LAYERS)
$(ENGINE_DIR)/%: export TAP_CELL := $(ENGINE_TAP_CELL)
$(ENGINE_DIR)/%: export TAP_DISTANCE := $(ENGINE_TAP_DISTANCE)
$(ENGINE_DIR)/%: export PLACE_DENSITY := $(ENGINE_PLACE_DENSITY)
$(ENGINE_DIR)/%: export SCAN_CHAINS := $(ENGINE_SCAN_CHAINS)
$(ENGINE_DIR)/%: export FAST_LIB_FILES := $(LIBS_FF)
$(ENGINE_DIR)/%: export CLOCK_BUFFERS := $(ENGINE_CLOCK_BUFFERS)
$(ENGINE_DIR)/%: export CLOCK_ROOT_BUFFER := $(ENGINE_CLOCK_ROOT_BUFFER)
$(ENGINE_DIR)/%: export CLOCK_MAX_SKEW := $(ENGINE_CLOCK_MAX_SKEW)
$(ENGINE_DIR)/%: export SETUP_MARGIN := $(ENGINE_SETUP_MARGIN)
$(ENGINE_DIR)/%: export HOLD_MARGIN := $(ENGINE_HOLD_MARGIN)
$(ENGINE_DIR)/%: export ROUTE_ADJUSTMENT := $(ENGINE_ROUTE_ADJUSTMENT)
$(ENGINE_DIR)/%: export FILL_CELLS := $(ENGINE_FILL_CELLS)
$(ENGINE_DIR)/%: export VIEW_SDC_FILE := $(ENGINE_VIEW_SDC)
$(ENGINE_DIR)/$(ENGINE)_slow.lib: export VIEW_CORNER := slow
$(ENGINE_DIR)/$(ENGINE)_slow.lib: export VIEW_LIB_FILES := $(LIBS_SS)
$(ENGINE_DIR)/$(ENGINE)_fast.lib: export VIEW_CORNER := fast
$(ENGINE_DIR)/$(ENGINE)_fast.lib: export VIEW_LIB_FILES := $(LIBS_FF)
$(ENGINE_DIR)/$(ENGINE)_typical.lib $(ENGINE_DIR)/$(ENGINE).lef: export VIEW_CORNER := typical
$(ENGINE_DIR)/$(ENGINE)_typical.lib $(ENGINE_DIR)/$(ENGINE).lef: export VIEW_LIB_FILES := $(LIBS_TT)
$(ENGINE_DIR)/$(ENGINE)_typical.lib $(ENGINE_DIR)/$(ENGINE).lef: export VIEW_LEF := $(ENGINE_DIR)/$(ENGINE).lef

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-finish engine-views engine-check \
	engine-equivalence engine-early engine-handoff-sdc

engine-synth: $(ENGINE_DIR)/synth.v
engine-floorplan: $(ENGINE_DIR)/floorplan.odb
engine-place: $(ENGINE_DIR)/place.def $(ENGINE_DIR)/place.png
engine-cts: $(ENGINE_DIR)/cts.odb
engine-route: $(ENGINE_DIR)/route.odb
engine-finish: $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.gds $(ENGINE_DIR)/final.png
engine-views: $(ENGINE_VIEWS)
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_SESSIONS) engine-handoff-sdc
engine-handoff-sdc: $(ENGINE_HANDOFF_SDCS)
engine-check: $(ENGINE_DIR)/floorplan_check.log
engine-equivalence: $(ENGINE_DIR)/equivalence/equivalent.log

engine-early: $(ENGINE_DIR)/place.def
	signoff run signoff/$(ENGINE).toml --early $< --out $(BUILD)/signoff_early_engine -j $(THREADS)

# each stage is redone when the content of its inputs or settings changes, not their dates
$(eval $(call content_stamp,$(ENGINE_DIR)/synth.md5,$(ENGINE_RTL) $(ENGINE_SDC_FILES) tools/synth.tcl,\
	$(SYNTH_DONT_USE) $(LIBS_SS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/floorplan.md5,$(ENGINE_DIR)/synth.v $(ENGINE_FLOORPLAN_SCRIPTS),$(PNR_DONT_USE) $(ENGINE_DIE_WIDTH) $(ENGINE_DIE_HEIGHT) \
	$(ENGINE_CORE_MARGIN) $(ENGINE_PIN_EDGE) $(ENGINE_PIN_LAYER) $(ENGINE_SIGNAL_LAYERS) $(ENGINE_CLOCK_LAYERS) \
	$(ENGINE_TAP_CELL) $(ENGINE_TAP_DISTANCE)))
$(eval $(call content_stamp,$(ENGINE_DIR)/place.md5,$(ENGINE_DIR)/floorplan.odb $(ENGINE_SDC_FILES) \
	$(ENGINE_PLACE_SCRIPTS),$(PNR_DONT_USE) $(ENGINE_PLACE_DENSITY) $(ENGINE_SCAN_CHAINS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/cts.md5,$(ENGINE_DIR)/place.odb $(ENGINE_MODE_SDC_FILES) $(ENGINE_CTS_SCRIPTS),\
	$(PNR_DONT_USE) $(ENGINE_CLOCK_BUFFERS) $(ENGINE_CLOCK_ROOT_BUFFER) $(ENGINE_CLOCK_MAX_SKEW) \
	$(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN)))
$(eval $(call content_stamp,$(ENGINE_DIR)/route.md5,$(ENGINE_DIR)/cts.odb $(ENGINE_MODE_SDC_FILES) $(ENGINE_ROUTE_SCRIPTS),\
	$(PNR_DONT_USE) $(ENGINE_SIGNAL_LAYERS) $(ENGINE_CLOCK_LAYERS) $(ENGINE_ROUTE_ADJUSTMENT) \
	$(ENGINE_SETUP_MARGIN) $(ENGINE_HOLD_MARGIN)))
$(eval $(call content_stamp,$(ENGINE_DIR)/finish.md5,$(ENGINE_DIR)/route.odb $(ENGINE_MODE_SDC_FILES) $(ENGINE_FINISH_SCRIPTS),\
	$(ENGINE_FILL_CELLS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/gds.md5,$(ENGINE_DIR)/final.def flow/def_to_gds.py $(ENGINE_GDS_TECH),$(ENGINE_CELL_GDS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/views.md5,$(ENGINE_DIR)/final.odb $(ENGINE_HANDOFF_SDC_FILES) flow/engine_views.tcl \
	flow/handoff_sdc.tcl,))

$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.md5 | $(LIBS_SS)
	$(call synthesize,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_DIR),)

$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/floorplan.md5 | $(LIBS_SS)
	@mkdir -p $(ENGINE_DIR)/steps
	$(call layout,flow/engine_floorplan.tcl,$(ENGINE_DIR),floorplan)

$(ENGINE_DIR)/place.odb $(ENGINE_DIR)/place.def $(ENGINE_DIR)/place.v &: $(ENGINE_DIR)/place.md5 | $(LIBS_SS)
	@mkdir -p $(ENGINE_DIR)/steps
	$(call layout,flow/engine_place.tcl,$(ENGINE_DIR),place)

$(ENGINE_DIR)/cts.odb: $(ENGINE_DIR)/cts.md5 | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/engine_cts.tcl,$(ENGINE_DIR),cts)

$(ENGINE_DIR)/route.odb: $(ENGINE_DIR)/route.md5 | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/engine_route.tcl,$(ENGINE_DIR),route)

$(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.def $(ENGINE_DIR)/final.v &: $(ENGINE_DIR)/finish.md5 | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/engine_finish.tcl,$(ENGINE_DIR),finish)

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/gds.md5
	$(GDS_PYTHON) flow/def_to_gds.py --def $(ENGINE_DIR)/final.def --tech $(ENGINE_GDS_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) --gds $(ENGINE_CELL_GDS) --top $(ENGINE) --out $@.part \
		> $(ENGINE_DIR)/gds.log 2>&1 || { tail -20 $(ENGINE_DIR)/gds.log; exit 1; }
	mv $@.part $@
	cat $(ENGINE_DIR)/gds.log

$(ENGINE_DIR)/final.png: $(ENGINE_DIR)/final.def flow/picture.tcl
	$(call picture,$<,$@)

# views from a copy of the wide-mode constraints without the driving cell, which serve the narrow mode too,
# since the modes differ only in the core period; the views folder keeps only what the sessions write
$(ENGINE_VIEW_SDC): $(ENGINE_DIR)/views.md5
	rm -rf $(@D) $(ENGINE_DIR)/views/constraints $(ENGINE_DIR)/views/*.sdc
	@mkdir -p $(@D) $(ENGINE_DIR)/views
	for sdc in $(ENGINE_SDC_FILES); do grep -v '^ *set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); done

$(ENGINE_DIR)/$(ENGINE)_slow.lib $(ENGINE_DIR)/$(ENGINE)_fast.lib: $(ENGINE_DIR)/$(ENGINE)_%.lib: \
	$(ENGINE_VIEW_SDC) | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/engine_views.tcl,$(ENGINE_DIR),views_$*)

$(ENGINE_DIR)/$(ENGINE)_typical.lib $(ENGINE_DIR)/$(ENGINE).lef &: $(ENGINE_VIEW_SDC) | $(LIBS_TT)
	$(call layout,flow/engine_views.tcl,$(ENGINE_DIR),views_typical)

# after the Liberty sessions, which write each corner's SPEF
$(ENGINE_HANDOFF_SDCS): $(ENGINE_DIR)/views/$(ENGINE)_%.sdc: $(filter %.lib,$(ENGINE_VIEWS)) | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(call handoff_sdc,$(ENGINE),$(ENGINE_DIR),$(ENGINE_SIGNOFF_SDCS_$(firstword $(subst _, ,$*))),,)

$(ENGINE_DIR)/place.png: $(ENGINE_DIR)/place.def flow/picture.tcl
	$(call picture,$<,$@)

$(ENGINE_DIR)/floorplan_check.log: $(ENGINE_DIR)/place.def checks/floorplan_check.py flow/engine.mk
	$(PYTHON) checks/floorplan_check.py --level $(ENGINE) --def $< --lef $(TECH_LEF) $(CELL_LEFS) \
		--settings flow/engine.mk > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

$(ENGINE_DIR)/equivalence/equivalent.log: $(ENGINE_DIR)/place.v $(ENGINE_DIR)/synth.v tools/equiv_netlist.py
	$(call equivalence,$(ENGINE),$(ENGINE_RTL),$<,$(ENGINE_DIR)/stages,$(ENGINE_DIR)/equivalence)
