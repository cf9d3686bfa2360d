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

$(TOP_DIR)/%: export TOP_NETLIST := $(TOP_NETLIST)
$(TOP_DIR)/%: export ENGINE_LEF := $(TOP_ENGINE_LEF)
$(TOP_DIR)/%: export ENGINE_LIB := $(TOP_ENGINE_LIB)
$(TOP_DIR)/%: export ENGINE_UTILIZATION := $(ENGINE_UTILIZATION)
$(TOP_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(TOP_DIR)/%: export SCAN_IDLE_SDC := $(TOP_SCAN_IDLE_SDC)
$(TOP_DIR)/%: export SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(TOP_DIR)/%: export CLOCK_LAYERS := $(TOP_CLOCK_LAYERS)
$(TOP_DIR)/%: export PLACE_DENSITY := $(TOP_PLACE_DENSITY)

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-early

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.def $(TOP_DIR)/place.png
top-check: $(TOP_DIR)/floorplan_check.log
top-early: $(BUILD)/signoff_early_top/report.json

# each stage is redone when the content of its inputs or settings changes, not their dates
$(eval $(call content_stamp,$(TOP_DIR)/synth.md5,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TOP_MACRO_LIBS),\
	$(SYNTH_DONT_USE) $(LIBS_SS) $(TOP_BLACKBOXES)))
$(eval $(call content_stamp,$(TOP_DIR)/floorplan.md5,$(TOP_NETLIST) $(TOP_ENGINE_LEF) $(TOP_FLOORPLAN_SCRIPTS),\
	$(ENGINE_UTILIZATION)))
$(eval $(call content_stamp,$(TOP_DIR)/pdn.md5,$(TOP_DIR)/floorplan.odb $(TOP_PDN_SCRIPTS)))
$(eval $(call content_stamp,$(TOP_DIR)/place.md5,$(TOP_DIR)/pdn.odb $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) $(TOP_PLACE_SCRIPTS) \
	$(TOP_ENGINE_LIB),\
	$(PNR_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_PLACE_DENSITY)))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.md5 | $(LIBS_SS)
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.md5 $(TOP_ENGINE_LIB) | $(LIBS_SS)
	$(call layout,flow/top_floorplan.tcl,$(TOP_DIR),floorplan)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.md5 | $(LIBS_SS)
	$(call layout,flow/top_pdn.tcl,$(TOP_DIR),pdn)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def $(TOP_DIR)/place.v &: $(TOP_DIR)/place.md5 | $(LIBS_SS)
	$(call layout,flow/top_place.tcl,$(TOP_DIR),place)

# picture of the placed top, with the SRAMs and engines
$(TOP_DIR)/place.png: $(TOP_DIR)/place.def flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	IMAGE_DEF='$<' IMAGE_PNG='$@' $(OPENROAD) flow/top_image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_DIR)/floorplan_check.log: $(TOP_DIR)/place.def checks/top_floorplan_check.py checks/floorplan_check.py flow/top.mk
	$(PYTHON) checks/top_floorplan_check.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_ENGINE_LEF) \
		$(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
		--engine-utilization $(ENGINE_UTILIZATION) --settings flow/top.mk > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# constraints and taps of the placed top, before routing
$(BUILD)/signoff_early_top/report.json: $(TOP_DIR)/place.def $(TOP_MODE_SDCS) constraints/mica_bb_functional.sdc \
		constraints/mica_bb_scan_idle.sdc signoff/mica_bb.toml $(ENGINE_VIEWS)
	signoff run signoff/mica_bb.toml --early $< --out $(BUILD)/signoff_early_top $(TOP_SIGNOFF_DEFINES)
