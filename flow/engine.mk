ENGINE := corr_engine
ENGINE_DIR := $(BUILD)/$(ENGINE)
ENGINE_COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
ENGINE_RTL ?= $(filter %_pkg.sv,$(ENGINE_COMMON_RTL)) $(filter-out %_pkg.sv,$(ENGINE_COMMON_RTL)) \
	$(sort $(wildcard rtl/engine/*.sv))
ENGINE_SDC := constraints/corr_engine_wide.sdc
ENGINE_SDC_FILES := $(ENGINE_SDC) constraints/corr_engine_functional.sdc

# floorplan
ENGINE_UTILIZATION := 58
ENGINE_PLAN_WIDTH := 93
ENGINE_PLAN_HEIGHT := 61
ENGINE_CORE_MARGIN := 1.08
ENGINE_PIN_EDGE := east
ENGINE_PIN_LAYER := M4
ENGINE_SIGNAL_LAYERS := M2-M6
ENGINE_CLOCK_LAYERS := M4-M6
ENGINE_SUPPLY_LAYER := M6
ENGINE_TAP_CELL := TAPCELL_ASAP7_75t_R
ENGINE_TAP_DISTANCE := 25

# placement and scan
ENGINE_PLACE_DENSITY := 0.62
ENGINE_SCAN_CHAINS := 4

ENGINE_FLOORPLAN_SCRIPTS := flow/engine_floorplan.tcl flow/engine_pdn.tcl flow/scan_swap.tcl flow/scan_cells.tcl flow/read_kit.tcl
ENGINE_PLACE_SCRIPTS := flow/engine_place.tcl flow/scan_stitch.tcl flow/scan_cells.tcl \
	flow/read_kit.tcl

$(ENGINE_DIR)/%: export DESIGN := $(ENGINE)
$(ENGINE_DIR)/%: export SDC_FILE := $(ENGINE_SDC)
$(ENGINE_DIR)/%: export UTILIZATION := $(ENGINE_UTILIZATION)
$(ENGINE_DIR)/%: export PLAN_WIDTH := $(ENGINE_PLAN_WIDTH)
$(ENGINE_DIR)/%: export PLAN_HEIGHT := $(ENGINE_PLAN_HEIGHT)
$(ENGINE_DIR)/%: export CORE_MARGIN := $(ENGINE_CORE_MARGIN)
$(ENGINE_DIR)/%: export PIN_EDGE := $(ENGINE_PIN_EDGE)
$(ENGINE_DIR)/%: export PIN_LAYER := $(ENGINE_PIN_LAYER)
$(ENGINE_DIR)/%: export SIGNAL_LAYERS := $(ENGINE_SIGNAL_LAYERS)
$(ENGINE_DIR)/%: export CLOCK_LAYERS := $(ENGINE_CLOCK_LAYERS)
$(ENGINE_DIR)/%: export TAP_CELL := $(ENGINE_TAP_CELL)
$(ENGINE_DIR)/%: export TAP_DISTANCE := $(ENGINE_TAP_DISTANCE)
$(ENGINE_DIR)/%: export PLACE_DENSITY := $(ENGINE_PLACE_DENSITY)
$(ENGINE_DIR)/%: export SCAN_CHAINS := $(ENGINE_SCAN_CHAINS)

.PHONY: engine-synth engine-floorplan engine-place engine-check engine-equivalence engine-early

engine-synth: $(ENGINE_DIR)/synth.v
engine-floorplan: $(ENGINE_DIR)/floorplan.odb
engine-place: $(ENGINE_DIR)/place.def $(ENGINE_DIR)/place.png
engine-check: $(ENGINE_DIR)/floorplan_check.log
engine-equivalence: $(ENGINE_DIR)/equivalence/equivalent.log

engine-early: $(ENGINE_DIR)/place.def
	signoff run signoff/$(ENGINE).toml --early $< --out $(BUILD)/signoff_early_engine -j $(THREADS)

# each stage is redone when the content of its inputs or settings changes, not their dates
$(eval $(call content_stamp,$(ENGINE_DIR)/synth.md5,$(ENGINE_RTL) $(ENGINE_SDC_FILES) tools/synth.tcl,\
	$(SYNTH_DONT_USE) $(LIBS_SS)))
$(eval $(call content_stamp,$(ENGINE_DIR)/floorplan.md5,$(ENGINE_DIR)/synth.v $(ENGINE_FLOORPLAN_SCRIPTS),$(PNR_DONT_USE) $(ENGINE_UTILIZATION) $(ENGINE_PLAN_WIDTH) $(ENGINE_PLAN_HEIGHT) \
	$(ENGINE_CORE_MARGIN) $(ENGINE_PIN_EDGE) $(ENGINE_PIN_LAYER) $(ENGINE_SIGNAL_LAYERS) $(ENGINE_CLOCK_LAYERS) \
	$(ENGINE_TAP_CELL) $(ENGINE_TAP_DISTANCE)))
$(eval $(call content_stamp,$(ENGINE_DIR)/place.md5,$(ENGINE_DIR)/floorplan.odb $(ENGINE_SDC_FILES) \
	$(ENGINE_PLACE_SCRIPTS),$(PNR_DONT_USE) $(ENGINE_PLACE_DENSITY) $(ENGINE_SCAN_CHAINS)))

$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.md5 | $(LIBS_SS)
	$(call synthesize,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_DIR),)

$(ENGINE_DIR)/floorplan.odb: $(ENGINE_DIR)/floorplan.md5 | $(LIBS_SS)
	@mkdir -p $(ENGINE_DIR)/steps
	$(call layout,flow/engine_floorplan.tcl,$(ENGINE_DIR),floorplan)

$(ENGINE_DIR)/place.odb $(ENGINE_DIR)/place.def $(ENGINE_DIR)/place.v &: $(ENGINE_DIR)/place.md5 | $(LIBS_SS)
	@mkdir -p $(ENGINE_DIR)/steps
	$(call layout,flow/engine_place.tcl,$(ENGINE_DIR),place)

$(ENGINE_DIR)/place.png: $(ENGINE_DIR)/place.def flow/picture.tcl
	$(call picture,$<,$@)

$(ENGINE_DIR)/floorplan_check.log: $(ENGINE_DIR)/place.def checks/floorplan_check.py flow/engine.mk
	$(PYTHON) checks/floorplan_check.py --level $(ENGINE) --def $< --lef $(TECH_LEF) $(CELL_LEFS) \
		--settings flow/engine.mk > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

$(ENGINE_DIR)/equivalence/equivalent.log: $(ENGINE_DIR)/place.v $(ENGINE_DIR)/synth.v tools/equiv_netlist.py
	$(call equivalence,$(ENGINE),$(ENGINE_RTL),$<,$(ENGINE_DIR)/stages,$(ENGINE_DIR)/equivalence)
