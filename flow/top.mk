TOP := mica_bb
TOP_DIR := $(BUILD)/$(TOP)
TOP_MEMORIES := fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x64 fakeram7_2048x39
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/engine/corr_engine.sv \
	$(foreach memory,$(TOP_MEMORIES),models/$(memory).v)
# the engine and the SRAMs stay boxes at their ports, the SRAMs timed by their typical views
TOP_BLACKBOXES := corr_engine $(TOP_MEMORIES)
TOP_MACRO_LIBS := $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
TOP_SDC := constraints/mica_bb_wide.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/mica_bb_functional.sdc
TOP_MODE_SDCS := constraints/mica_bb_wide.sdc constraints/mica_bb_narrow.sdc constraints/mica_bb_shift.sdc
TOP_SCAN_IDLE_SDC := constraints/mica_bb_scan_idle.sdc

# engine abstract; the early top may point these at a stand-in of the planned size
TOP_ENGINE_LEF ?= $(ENGINE_DIR)/corr_engine.lef
TOP_ENGINE_LIB ?= $(ENGINE_DIR)/$(ENGINE)_slow.lib
TOP_NETLIST ?= $(TOP_DIR)/synth.v
TOP_SIGNOFF_DEFINES ?=

# floorplan and placement
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_PLACE_DENSITY := 0.60
TOP_FLOORPLAN_SCRIPTS := flow/top_floorplan.tcl flow/top_libraries.tcl flow/top_macros.tcl flow/top_keepout.tcl \
	flow/top_pins.tcl flow/top_clock_entry.tcl flow/scan_swap.tcl flow/scan_cells.tcl flow/read_kit.tcl
TOP_PDN_SCRIPTS := flow/top_pdn.tcl flow/top_libraries.tcl flow/read_kit.tcl
TOP_PLACE_SCRIPTS := flow/top_place.tcl flow/top_pins.tcl flow/top_libraries.tcl flow/read_kit.tcl \
	flow/scan_cells.tcl flow/scan_stitch.tcl

# clock trees and timing repair, in ps
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
TOP_CLOCK_BRANCH_BUFFER := BUFx12f_ASAP7_75t_L
TOP_CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
TOP_CLOCK_MAX_SKEW := 30
TOP_MEMORY_CLOCK_LEAD := 5
# the setup margin covers what extraction adds to the global routes' estimate on long wires, 11 ps on the
# path from scan_in[32] to an engine's scan input in the development build of the mended release 1.4
TOP_SETUP_MARGIN := 20
TOP_HOLD_MARGIN := 20
TOP_CORNER_SCRIPTS := flow/top_corners.tcl flow/top_modes.tcl
TOP_CTS_SCRIPTS := flow/top_cts.tcl flow/top_clock_balance.tcl flow/scan_cells.tcl $(TOP_CORNER_SCRIPTS)

# routing, fill and the layout
TOP_ROUTE_ADJUSTMENT := 0.25
TOP_ROUTE_SCRIPTS := flow/top_global_route.tcl flow/top_route.tcl flow/top_clock_balance.tcl flow/scan_cells.tcl $(TOP_CORNER_SCRIPTS)
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_FINISH_SCRIPTS := flow/top_finish.tcl flow/top_timing_eco.tcl $(TOP_CORNER_SCRIPTS)
TOP_ENGINE_FAST_LIB ?= $(ENGINE_DIR)/$(ENGINE)_fast.lib
TOP_ENGINE_GDS ?= $(ENGINE_DIR)/final.gds
TOP_MEMORY_LEFS := $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
TOP_GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# hand-off views: Liberty for each mode at each corner, from copies of the modes' constraints without the
# driving cell; the wide-mode session of a corner extracts its SPEF, which the other modes read. TOP_VIEW_DIR holds
# the database that the views are written from, and takes the views; TOP_VIEW_DIR=$(ECO_DIR) writes an ECO's.
TOP_VIEW_DIR ?= $(TOP_DIR)
TOP_VIEW_MODES := wide narrow shift
TOP_MODEL_SDC_DIR := $(TOP_VIEW_DIR)/model_constraints
TOP_MODEL_SDC := $(TOP_MODEL_SDC_DIR)/mica_bb_wide.sdc
# each mode's constraints for the hand-off, one file a corner
TOP_HANDOFF_SDCS := $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,slow typical fast,\
	$(TOP_VIEW_DIR)/views/$(TOP)_$(mode)_$(corner).sdc))
TOP_SIGNOFF_SDCS_wide := constraints/mica_bb_wide.sdc $(TOP_SCAN_IDLE_SDC)
TOP_SIGNOFF_SDCS_narrow := constraints/mica_bb_narrow.sdc $(TOP_SCAN_IDLE_SDC)
TOP_SIGNOFF_SDCS_shift := constraints/mica_bb_shift.sdc
TOP_VIEWS := $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,slow typical fast,\
	$(TOP_VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib)) $(TOP_VIEW_DIR)/$(TOP).lef

$(TOP_DIR)/%: export TOP_NETLIST := $(TOP_NETLIST)
$(TOP_DIR)/%: export ENGINE_LEF := $(TOP_ENGINE_LEF)
$(TOP_VIEW_DIR)/%: export MACRO_LEFS := $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF)
$(TOP_VIEW_DIR)/mica_bb_%_slow.lib: export VIEW_CORNER := slow
$(TOP_VIEW_DIR)/mica_bb_%_slow.lib: export VIEW_LIB_FILES := $(LIBS_SS)
$(TOP_VIEW_DIR)/mica_bb_%_slow.lib: export VIEW_MACRO_LIBS := $(TOP_MACRO_LIBS) $(ENGINE_DIR)/$(ENGINE)_slow.lib
$(TOP_VIEW_DIR)/mica_bb_%_fast.lib: export VIEW_CORNER := fast
$(TOP_VIEW_DIR)/mica_bb_%_fast.lib: export VIEW_LIB_FILES := $(LIBS_FF)
$(TOP_VIEW_DIR)/mica_bb_%_fast.lib: export VIEW_MACRO_LIBS := $(TOP_MACRO_LIBS) $(ENGINE_DIR)/$(ENGINE)_fast.lib
$(TOP_VIEW_DIR)/mica_bb_%_typical.lib $(TOP_VIEW_DIR)/mica_bb.lef: export VIEW_CORNER := typical
$(TOP_VIEW_DIR)/mica_bb_%_typical.lib $(TOP_VIEW_DIR)/mica_bb.lef: export VIEW_LIB_FILES := $(LIBS_TT)
$(TOP_VIEW_DIR)/mica_bb_%_typical.lib $(TOP_VIEW_DIR)/mica_bb.lef: export VIEW_MACRO_LIBS := $(TOP_MACRO_LIBS) \
	$(ENGINE_DIR)/$(ENGINE)_typical.lib
$(TOP_VIEW_DIR)/mica_bb_wide_%.lib $(TOP_VIEW_DIR)/mica_bb.lef: export VIEW_MODE := wide
$(TOP_VIEW_DIR)/mica_bb_narrow_%.lib: export VIEW_MODE := narrow
$(TOP_VIEW_DIR)/mica_bb_shift_%.lib: export VIEW_MODE := shift
$(TOP_VIEW_DIR)/mica_bb_wide_typical.lib $(TOP_VIEW_DIR)/mica_bb.lef: export VIEW_LEF := $(TOP_VIEW_DIR)/mica_bb.lef
$(TOP_DIR)/%: export ENGINE_LIB := $(TOP_ENGINE_LIB)
$(TOP_DIR)/%: export ENGINE_UTILIZATION := $(ENGINE_UTILIZATION)
$(TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_DIR)/%: export SCAN_IDLE_SDC := $(TOP_SCAN_IDLE_SDC)
$(TOP_DIR)/%: export SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(TOP_DIR)/%: export CLOCK_LAYERS := $(TOP_CLOCK_LAYERS)
$(TOP_DIR)/%: export PLACE_DENSITY := $(TOP_PLACE_DENSITY)
$(TOP_DIR)/%: export FAST_LIB_FILES := $(LIBS_FF)
$(TOP_DIR)/%: export MACRO_LEFS := $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF)
$(TOP_DIR)/%: export SLOW_MACRO_LIBS := $(TOP_MACRO_LIBS) $(TOP_ENGINE_LIB)
$(TOP_DIR)/%: export FAST_MACRO_LIBS := $(TOP_MACRO_LIBS) $(TOP_ENGINE_FAST_LIB)
$(TOP_DIR)/%: export NARROW_SDC_FILE := constraints/mica_bb_narrow.sdc
$(TOP_DIR)/%: export SHIFT_SDC_FILE := constraints/mica_bb_shift.sdc
$(TOP_DIR)/%: export CLOCK_BUFFERS := $(TOP_CLOCK_BUFFERS)
$(TOP_DIR)/%: export CLOCK_ROOT_BUFFER := $(TOP_CLOCK_ROOT_BUFFER)
$(TOP_DIR)/%: export CLOCK_BRANCH_BUFFER := $(TOP_CLOCK_BRANCH_BUFFER)
$(TOP_DIR)/%: export CLOCK_DELAY_BUFFER := $(TOP_CLOCK_DELAY_BUFFER)
$(TOP_DIR)/%: export CLOCK_MAX_SKEW := $(TOP_CLOCK_MAX_SKEW)
$(TOP_DIR)/%: export MEMORY_CLOCK_LEAD := $(TOP_MEMORY_CLOCK_LEAD)
$(TOP_DIR)/%: export SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(TOP_DIR)/%: export HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(TOP_DIR)/%: export ROUTE_ADJUSTMENT := $(TOP_ROUTE_ADJUSTMENT)
$(TOP_DIR)/%: export FILL_CELLS := $(TOP_FILL_CELLS)

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-early top-cts top-route top-finish top-views \
	top-handoff-sdc

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.def $(TOP_DIR)/place.png
top-check: $(TOP_DIR)/floorplan_check.log
top-early: $(BUILD)/signoff_early_top/report.json
top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-finish: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
top-views: $(TOP_VIEWS)
	$(MAKE) --no-print-directory -j $(HANDOFF_SDC_SESSIONS) top-handoff-sdc
top-handoff-sdc: $(TOP_HANDOFF_SDCS)

# each stage is redone when the content of its inputs or settings changes, not their dates
$(eval $(call content_stamp,$(TOP_DIR)/synth.md5,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TOP_MACRO_LIBS),\
	$(SYNTH_DONT_USE) $(LIBS_SS) $(TOP_BLACKBOXES)))
$(eval $(call content_stamp,$(TOP_DIR)/floorplan.md5,$(TOP_NETLIST) $(TOP_ENGINE_LEF) $(TOP_FLOORPLAN_SCRIPTS),\
	$(ENGINE_UTILIZATION)))
$(eval $(call content_stamp,$(TOP_DIR)/pdn.md5,$(TOP_DIR)/floorplan.odb $(TOP_PDN_SCRIPTS)))
$(eval $(call content_stamp,$(TOP_DIR)/place.md5,$(TOP_DIR)/pdn.odb $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) $(TOP_PLACE_SCRIPTS) \
	$(TOP_ENGINE_LIB),\
	$(PNR_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_PLACE_DENSITY)))
$(eval $(call content_stamp,$(TOP_DIR)/cts.md5,$(TOP_DIR)/place.odb $(TOP_MODE_SDCS) $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) \
	$(TOP_CTS_SCRIPTS) $(TOP_ENGINE_LIB) $(TOP_ENGINE_FAST_LIB),\
	$(PNR_DONT_USE) $(TOP_CLOCK_BUFFERS) $(TOP_CLOCK_ROOT_BUFFER) $(TOP_CLOCK_BRANCH_BUFFER) $(TOP_CLOCK_DELAY_BUFFER) \
	$(TOP_CLOCK_MAX_SKEW) $(TOP_MEMORY_CLOCK_LEAD) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN)))
$(eval $(call content_stamp,$(TOP_DIR)/route.md5,$(TOP_DIR)/cts.odb $(TOP_MODE_SDCS) $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) \
	$(TOP_ROUTE_SCRIPTS),\
	$(PNR_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_ADJUSTMENT) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) \
	$(TOP_CLOCK_DELAY_BUFFER) $(TOP_MEMORY_CLOCK_LEAD)))
$(eval $(call content_stamp,$(TOP_DIR)/finish.md5,$(TOP_DIR)/route.odb $(TOP_MODE_SDCS) $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) \
	$(TOP_FINISH_SCRIPTS),$(TOP_FILL_CELLS)))
$(eval $(call content_stamp,$(TOP_VIEW_DIR)/views.md5,$(TOP_VIEW_DIR)/final.odb $(TOP_SDC_FILES) $(TOP_MODE_SDCS) \
	$(TOP_SCAN_IDLE_SDC) flow/top_views.tcl flow/handoff_sdc.tcl $(ENGINE_VIEWS),))
$(eval $(call content_stamp,$(TOP_DIR)/gds.md5,$(TOP_DIR)/final.def $(TOP_DIR)/memories.gds $(TOP_ENGINE_GDS) \
	flow/def_to_gds.py $(TOP_GDS_TECH),$(TOP_CELL_GDS)))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.md5 | $(LIBS_SS)
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.md5 $(TOP_ENGINE_LIB) | $(LIBS_SS)
	$(call layout,flow/top_floorplan.tcl,$(TOP_DIR),floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.md5 | $(LIBS_SS)
	$(call layout,flow/top_pdn.tcl,$(TOP_DIR),pdn)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def $(TOP_DIR)/place.v &: $(TOP_DIR)/place.md5 | $(LIBS_SS)
	$(call layout,flow/top_place.tcl,$(TOP_DIR),place)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.md5 | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(TOP_DIR)/steps
	$(call layout,flow/top_cts.tcl,$(TOP_DIR),cts)

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.md5 | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(TOP_DIR)/steps
	$(call layout,flow/top_global_route.tcl,$(TOP_DIR),global_route)
	$(call layout,flow/top_route.tcl,$(TOP_DIR),route)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/finish.md5 | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/top_finish.tcl,$(TOP_DIR),finish)

# the hand-off folder keeps only what the sessions write, so that no older copy of the constraints stays there
$(TOP_MODEL_SDC): $(TOP_VIEW_DIR)/views.md5
	rm -rf $(TOP_MODEL_SDC_DIR) $(TOP_VIEW_DIR)/views/constraints $(TOP_VIEW_DIR)/views/*.sdc
	@mkdir -p $(TOP_MODEL_SDC_DIR) $(TOP_VIEW_DIR)/views
	for sdc in $(TOP_SDC_FILES) $(TOP_MODE_SDCS) $(TOP_SCAN_IDLE_SDC); do \
	  grep -v '^ *set_driving_cell' $$sdc > $(TOP_MODEL_SDC_DIR)/$$(basename $$sdc); done

$(TOP_VIEW_DIR)/$(TOP)_wide_slow.lib $(TOP_VIEW_DIR)/$(TOP)_wide_fast.lib: $(TOP_VIEW_DIR)/$(TOP)_wide_%.lib: \
		$(TOP_MODEL_SDC) | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/top_views.tcl,$(TOP_VIEW_DIR),views_wide_$*)

$(TOP_VIEW_DIR)/$(TOP)_wide_typical.lib $(TOP_VIEW_DIR)/$(TOP).lef &: $(TOP_MODEL_SDC) | $(LIBS_TT)
	$(call layout,flow/top_views.tcl,$(TOP_VIEW_DIR),views_wide_typical)

$(TOP_VIEW_DIR)/$(TOP)_narrow_%.lib: $(TOP_VIEW_DIR)/$(TOP)_wide_%.lib | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(call layout,flow/top_views.tcl,$(TOP_VIEW_DIR),views_narrow_$*)

$(TOP_VIEW_DIR)/$(TOP)_shift_%.lib: $(TOP_VIEW_DIR)/$(TOP)_wide_%.lib | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(call layout,flow/top_views.tcl,$(TOP_VIEW_DIR),views_shift_$*)

# after the Liberty session of the same mode and corner, for the corner's SPEF
$(TOP_HANDOFF_SDCS): $(TOP_VIEW_DIR)/views/$(TOP)_%.sdc: $(TOP_VIEW_DIR)/$(TOP)_%.lib | $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)
	$(call handoff_sdc,$(TOP),$(TOP_VIEW_DIR),$(TOP_SIGNOFF_SDCS_$(firstword $(subst _, ,$*))),\
		$(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF),$(TOP_MACRO_LIBS) $(ENGINE_DIR)/$(ENGINE)_$(handoff_corner).lib)

# the SRAMs' outlines, which the GDS takes in place of layouts that the kit does not have
$(TOP_DIR)/memories.gds: flow/top_memory_outlines.py $(TOP_MEMORY_LEFS)
	$(GDS_PYTHON) flow/top_memory_outlines.py --lef $(TOP_MEMORY_LEFS) --out $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.md5
	$(GDS_PYTHON) flow/def_to_gds.py --def $(TOP_DIR)/final.def --tech $(TOP_GDS_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF) \
		--gds $(TOP_CELL_GDS) $(TOP_ENGINE_GDS) $(TOP_DIR)/memories.gds --top $(TOP) --out $@.part \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	mv $@.part $@
	cat $(TOP_DIR)/gds.log

# pictures of the placed and finished top, with the SRAMs and engines
$(TOP_DIR)/place.png $(TOP_DIR)/final.png: $(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	IMAGE_DEF='$<' IMAGE_PNG='$@' $(OPENROAD) flow/top_image.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

$(TOP_DIR)/floorplan_check.log: $(TOP_DIR)/place.def checks/top_floorplan_check.py checks/floorplan_check.py flow/top.mk
	$(PYTHON) checks/top_floorplan_check.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_ENGINE_LEF) \
		$(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
		--engine-utilization $(ENGINE_UTILIZATION) --settings flow/top.mk > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# constraints and taps of the placed top, before routing: nine timing runs, a mode and a corner each, and an audit of
# each mode's constraints once that mode's runs are done, all from one pool of jobs
TOP_EARLY_JOBS ?= $(THREADS)

$(BUILD)/signoff_early_top/report.json: $(TOP_DIR)/place.def $(TOP_MODE_SDCS) constraints/mica_bb_functional.sdc \
		constraints/mica_bb_scan_idle.sdc signoff/mica_bb.toml $(ENGINE_VIEWS)
	signoff run signoff/mica_bb.toml --early $< --out $(BUILD)/signoff_early_top -j $(TOP_EARLY_JOBS) $(TOP_SIGNOFF_DEFINES)

# pictures of the top's clock: the clock gates with their feeds from the root, and the whole clock tree
.PHONY: top-clock-images
top-clock-images: $(TOP_DIR)/clock_gates.png $(TOP_DIR)/clock_tree.png

$(TOP_DIR)/clock_gates.png $(TOP_DIR)/clock_tree.png: $(TOP_DIR)/%.png: $(TOP_DIR)/final.def flow/top_clock_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	ENGINE_LEF='$(TOP_ENGINE_LEF)' IMAGE_DEF='$<' IMAGE_PNG='$@' GATES_ONLY=$(if $(filter clock_gates,$*),1,0) \
		$(OPENROAD) flow/top_clock_image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
