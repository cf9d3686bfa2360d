# An ECO is eco/NAME.patch with eco/NAME.mk, which names the registers whose next state the patch changes
# (ECO_REGISTERS), the sign-off configuration of the ECO's top (ECO_SIGNOFF_CONFIG, whose [frozen] table gives the
# start and the goals), the checksums of the start (eco/NAME.start.md5) and, where the ECO needs them, a clock step
# (ECO_CLOCK_SCRIPT), the targets' settings (TARGET_SETTINGS) and the tree's target that reproduces the fault that
# it fixes (ECO_REPRODUCE). No ECO is open on this checkout; release 1.3's, pps_once, is at commit ad62279.
ECO ?=
ECO_CLOCK_SCRIPT ?=
ECO_SIGNOFF_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_DIR := $(BUILD)/$(TOP)_eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/$(ECO).patch
ECO_START_DIR ?= $(TOP_DIR)
ifneq ($(ECO),)
include eco/$(ECO).mk
endif
# the top that the project's own checks judge; SIGNED_TOP_DIR=$(ECO_DIR) judges an ECO's top
SIGNED_TOP_DIR ?= $(TOP_DIR)
ECO_TREE_SOURCES := $(shell git ls-files 2>/dev/null)
# the patched RTL in the top's order; the engine's files are taken from the tree as released
ECO_RTL := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(filter rtl/%,$(TOP_RTL))) $(filter-out rtl/%,$(TOP_RTL))

.PHONY: eco-given
eco-given:
	@test -n "$(ECO)" || { echo "no ECO given: make ECO=NAME, with eco/NAME.patch and eco/NAME.mk"; exit 1; }
	@test -s $(ECO_PATCH) && test -n "$(ECO_REGISTERS)" || { echo "ECO $(ECO): $(ECO_PATCH) or ECO_REGISTERS missing"; exit 1; }

.PHONY: eco-tree eco-synth eco-bench eco-mode-change eco-mode-change-netlist

eco-tree: $(ECO_DIR)/tree.done
eco-synth: $(ECO_DIR)/synth.v

# the ECO's tree: a copy of the committed files with the patch applied, which builds and tests the changed release as
# the project itself builds and tests this one
$(eval $(call content_stamp,$(ECO_DIR)/tree.md5,$(ECO_TREE_SOURCES) $(ECO_PATCH),$(ECO)))

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.md5 | eco-given
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE)
	patch -p1 -d $(ECO_TREE) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# the bench and the mode-change test of the changed release, in the tree, on its RTL or on the ECO's routed netlists
eco-bench: $(ECO_DIR)/tree.done
	$(MAKE) -C $(ECO_TREE) BUILD=build ECO= model-test cases bench THREADS=$(THREADS)

eco-mode-change: $(ECO_DIR)/tree.done
	$(MAKE) -C $(ECO_TREE) BUILD=build ECO= mode-change THREADS=$(THREADS)

# the routed netlists are only read, so that this test never starts a layout
eco-mode-change-netlist: $(ECO_DIR)/tree.done
	$(MAKE) -C $(ECO_TREE) BUILD=build ECO= mode-change-netlist THREADS=$(THREADS) \
		MODE_NETLISTS='$(abspath $(ENGINE_DIR)/final.v $(ECO_DIR)/final.v)'

# the tree's unit testbenches, and the reproduction of the fixed fault with the tree's tests on this checkout's RTL,
# which must fail there (ECO_REPRODUCE, a target of the tree)
.PHONY: eco-unit eco-reproduce eco-start

eco-unit: $(ECO_DIR)/tree.done
	$(MAKE) -C $(ECO_TREE) BUILD=build ECO= unit THREADS=$(THREADS)

eco-reproduce: $(ECO_DIR)/tree.done
	@test -n "$(ECO_REPRODUCE)" || { echo "ECO $(ECO): no ECO_REPRODUCE"; exit 1; }
	$(MAKE) -C $(ECO_TREE) BUILD=build ECO= $(ECO_REPRODUCE) THREADS=$(THREADS) EARLIER_RTL=$(CURDIR)/rtl \
		EARLIER_DIR=$(abspath $(ECO_DIR))/reproduce

# the start is the routed top of the release that the ECO changes, rebuilt identically: its layout, netlist, GDS
# and parasitics must match the checksums of eco/NAME.start.md5, taken from that release's sign-off run
eco-start: $(ECO_START_DIR)/final.def $(ECO_START_DIR)/final.gds
	cd $(ECO_START_DIR) && md5sum -c $(CURDIR)/eco/$(ECO).start.md5

# the four-state check of an ECO's top runs the tree's bench
ifeq ($(SIGNED_TOP_DIR),$(ECO_DIR))
FOUR_STATE_TB ?= $(ECO_TREE)/checks/four_state_tb.sv
endif

$(ECO_TREE)/checks/four_state_tb.sv: $(ECO_DIR)/tree.done
	@test -s $@

# the patched RTL synthesized as the release was; its netlist is the source of the new logic and the reference of
# the equivalence proof
$(eval $(call content_stamp,$(ECO_DIR)/synth.md5,$(ECO_DIR)/tree.md5 $(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl $(TOP_MACRO_LIBS),\
	$(SYNTH_DONT_USE) $(LIBS_SS) $(TOP_BLACKBOXES)))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.md5 | $(LIBS_SS) $(ECO_DIR)/tree.done
	$(call synthesize,$(TOP),$(ECO_RTL),$(TOP_SDC),$(ECO_DIR),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS))

.PHONY: eco-cones eco-route eco-finish

eco-cones: $(ECO_DIR)/cones.tcl
eco-route: $(ECO_DIR)/route.odb
eco-finish: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/final.png $(ECO_DIR)/eco.png

$(ECO_DIR)/%: export ECO_NETLIST := $(ECO_DIR)/synth.v
$(ECO_DIR)/%: export ECO_CONES := $(ECO_DIR)/cones.tcl
$(ECO_DIR)/%: export ECO_REGISTERS := $(ECO_REGISTERS)
$(ECO_DIR)/%: export ECO_NEIGHBOURS := $(ECO_NEIGHBOURS)
$(ECO_DIR)/%: export ECO_CLOCK_SCRIPT := $(ECO_CLOCK_SCRIPT)
$(ECO_DIR)/%: export ECO := $(ECO)
$(ECO_DIR)/%: export ECO_START := $(ECO_START_DIR)/final.odb
$(ECO_DIR)/%: export ECO_START_CHAINS := $(ECO_START_DIR)/scan_chains.txt
$(ECO_DIR)/%: export ECO_START_SPEF := $(ECO_START_DIR)/final.spef
$(ECO_DIR)/%: export MACRO_LEFS := $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF)
$(ECO_DIR)/%: export ENGINE_LEF := $(TOP_ENGINE_LEF)
$(ECO_DIR)/%: export SLOW_MACRO_LIBS := $(TOP_MACRO_LIBS) $(TOP_ENGINE_LIB)
$(ECO_DIR)/%: export FAST_MACRO_LIBS := $(TOP_MACRO_LIBS) $(TOP_ENGINE_FAST_LIB)
$(ECO_DIR)/%: export FAST_LIB_FILES := $(LIBS_FF)
$(ECO_DIR)/%: export SDC_FILE := $(TOP_SDC)
$(ECO_DIR)/%: export NARROW_SDC_FILE := constraints/mica_bb_narrow.sdc
$(ECO_DIR)/%: export SHIFT_SDC_FILE := constraints/mica_bb_shift.sdc
$(ECO_DIR)/%: export SCAN_IDLE_SDC := $(TOP_SCAN_IDLE_SDC)
$(ECO_DIR)/%: export SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(ECO_DIR)/%: export CLOCK_LAYERS := $(TOP_CLOCK_LAYERS)
$(ECO_DIR)/%: export FILL_CELLS := $(TOP_FILL_CELLS)
$(ECO_DIR)/%: export SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(ECO_DIR)/%: export HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(ECO_DIR)/%: export CLOCK_DELAY_BUFFER := $(TOP_CLOCK_DELAY_BUFFER)

$(eval $(call content_stamp,$(ECO_DIR)/cones.md5,$(ECO_DIR)/synth.v flow/eco_cones.tcl flow/scan_cells.tcl,\
	$(ECO_REGISTERS)))
$(eval $(call content_stamp,$(ECO_DIR)/route.md5,$(ECO_DIR)/cones.tcl $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/scan_chains.txt \
	$(ECO_START_DIR)/final.spef \
	$(TOP_MODE_SDCS) $(TOP_SDC_FILES) $(TOP_SCAN_IDLE_SDC) flow/eco_top.tcl flow/scan_cells.tcl $(TOP_CORNER_SCRIPTS) \
	$(ECO_CLOCK_SCRIPT),\
	$(PNR_DONT_USE) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(ECO_NEIGHBOURS) \
	$(TOP_CLOCK_DELAY_BUFFER)))
$(eval $(call content_stamp,$(ECO_DIR)/finish.md5,$(ECO_DIR)/route.odb $(TOP_MODE_SDCS) $(TOP_SDC_FILES) \
	$(TOP_SCAN_IDLE_SDC) $(TOP_FINISH_SCRIPTS),$(TOP_FILL_CELLS)))
$(eval $(call content_stamp,$(ECO_DIR)/gds.md5,$(ECO_DIR)/final.def $(TOP_DIR)/memories.gds $(TOP_ENGINE_GDS) \
	flow/def_to_gds.py $(TOP_GDS_TECH),$(TOP_CELL_GDS)))

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.md5 | $(LIBS_SS)
	$(call layout,flow/eco_cones.tcl,$(ECO_DIR),cones)

# the ECO on the release's routed top: new cones in, old ones swept, new cells placed legally with every other
# cell held, then incremental routing; the finish stage of the release fills it and writes the layout
$(ECO_DIR)/route.odb $(ECO_DIR)/scan_chains.txt &: $(ECO_DIR)/route.md5 | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(ECO_DIR)/steps
	$(call layout,flow/eco_top.tcl,$(ECO_DIR),route)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/finish.md5 | $(LIBS_SS) $(LIBS_FF)
	$(call layout,flow/top_finish.tcl,$(ECO_DIR),finish)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.md5
	$(GDS_PYTHON) flow/def_to_gds.py --def $(ECO_DIR)/final.def --tech $(TOP_GDS_TECH) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF) \
		--gds $(TOP_CELL_GDS) $(TOP_ENGINE_GDS) $(TOP_DIR)/memories.gds --top $(TOP) --out $@.part \
		> $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	mv $@.part $@
	cat $(ECO_DIR)/gds.log

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	IMAGE_DEF='$<' IMAGE_PNG='$@' $(OPENROAD) flow/top_image.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# the ECO's own cells and their wires over the macros
$(ECO_DIR)/eco.png: $(ECO_DIR)/final.def $(ECO_START_DIR)/final.def flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	IMAGE_DEF='$<' START_DEF='$(ECO_START_DIR)/final.def' IMAGE_PNG='$@' $(OPENROAD) flow/eco_image.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

# each buffer that the ECO's repairs added, with its worst paths
.PHONY: eco-buffers
eco-buffers: $(ECO_DIR)/buffers.txt

$(ECO_DIR)/buffers.txt: export ECO_START_DEF := $(ECO_START_DIR)/final.def
$(ECO_DIR)/buffers.txt: $(ECO_DIR)/final.def $(ECO_START_DIR)/final.def flow/eco_buffers.tcl
	$(call layout,flow/eco_buffers.tcl,$(ECO_DIR),buffers)

# the release's chain list, which its placement writes
$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/place.odb
	@test -s $@
