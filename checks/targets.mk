TARGETS_DIR := $(BUILD)/targets
FLAT_DIR := $(BUILD)/flat_timing
TARGET_SETTINGS ?= checks/targets.toml
TARGET_BAD_SETTINGS := checks/targets_bad.toml
TARGET_THREADS := 4
TARGET_SESSIONS ?= 2
TARGET_CORNERS := slow fast
TARGET_CLOCK_MODES := wide narrow
FLAT_MODES := wide narrow shift

# the PLL pin that feeds the core clock in each mode
TARGET_PLL_wide := pll_hi
TARGET_PLL_narrow := pll_lo

CORNER_LIBS_slow = $(LIBS_SS)
CORNER_LIBS_fast = $(LIBS_FF)
session_corner = $(word 1,$(subst _, ,$*))
session_mode = $(word 2,$(subst _, ,$*))
mode_sdcs = $(shell $(PYTHON) checks/targets.py sdcs signoff/$(1).toml $(session_mode))
keepout_um = $(shell $(PYTHON) checks/targets.py setting $(1) keepout.width_um keepout.height_um)

# each level as a session reads it: the engine alone, or the top with every engine copy flat
SESSION_engine = DESIGN=$(ENGINE) NETLISTS='$(ENGINE_DIR)/final.v' SPEF='$(ENGINE_DIR)/final.spef' \
	PARTITION= PARTITION_SPEF= MEMORY_LIBS= CORE_CLOCK=core_clk PLL_CLOCK= PPS_PORT= \
	SDC_FILES='$(call mode_sdcs,$(ENGINE)) $(EXTRA_SDC)'
SESSION_block = DESIGN=$(TOP) NETLISTS='$(SIGNED_TOP_DIR)/final.v $(ENGINE_DIR)/final.v' SPEF='$(SIGNED_TOP_DIR)/final.spef' \
	PARTITION=$(ENGINE) PARTITION_SPEF='$(ENGINE_DIR)/final.spef' MEMORY_LIBS='$(TOP_MACRO_LIBS)' \
	CORE_CLOCK=core_clk PLL_CLOCK='$(TARGET_PLL_$(session_mode))' PPS_PORT=pps_out \
	SDC_FILES='$(call mode_sdcs,$(TOP))'
ENGINE_TIMING_INPUTS := $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef $(wildcard constraints/$(ENGINE)_*.sdc) \
	signoff/$(ENGINE).toml checks/read_timing.tcl $(TIMER_SETTINGS)
BLOCK_TIMING_INPUTS := $(ENGINE_TIMING_INPUTS) $(SIGNED_TOP_DIR)/final.v $(SIGNED_TOP_DIR)/final.spef \
	$(wildcard constraints/$(TOP)_*.sdc) signoff/$(TOP).toml

# one session a corner and mode: $(call timing_session,SCRIPT,LEVEL), the stem being CORNER_MODE
define timing_session
@mkdir -p $(@D)
rm -f $@
$(SESSION_$(2)) CORNER_LIBS='$(CORNER_LIBS_$(session_corner))' TARGET_PART=clock THREADS=$(TARGET_THREADS) \
TIMER_SETTINGS='$(TIMER_SETTINGS)' \
OUT_FILE='$@.part' $(PNR) $(1) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
mv $@.part $@
endef

# one session on a layout: $(call layout_session,SETTINGS)
define layout_session
@mkdir -p $(@D)
rm -f $@
TARGET_PART=layout $(1) OUT_FILE='$@.part' $(PNR) checks/targets.tcl > $(@:.txt=.log) 2>&1 \
	|| { tail -20 $(@:.txt=.log); exit 1; }
mv $@.part $@
endef

TARGET_ENGINE_CLOCK := $(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(TARGET_CLOCK_MODES),\
	$(TARGETS_DIR)/engine_$(corner)_$(mode).txt))
TARGET_BLOCK_CLOCK := $(patsubst $(TARGETS_DIR)/engine_%,$(TARGETS_DIR)/block_%,$(TARGET_ENGINE_CLOCK))
TARGET_FIGURES := $(TARGET_ENGINE_CLOCK) $(TARGET_BLOCK_CLOCK) $(TARGETS_DIR)/engine_layout.txt \
	$(TARGETS_DIR)/top_layout.txt
FLAT_FIGURES := $(foreach level,engine block,$(foreach corner,$(TARGET_CORNERS),$(foreach mode,$(FLAT_MODES),\
	$(FLAT_DIR)/$(level)_$(corner)_$(mode).txt)))
judge_targets = $(PYTHON) checks/targets.py targets --partition $(ENGINE) --engine-clock $(TARGET_ENGINE_CLOCK) \
	--engine-layout $(TARGETS_DIR)/engine_layout.txt
judge_flat = $(PYTHON) checks/targets.py flat --top $(TOP)

$(TARGET_ENGINE_CLOCK): $(TARGETS_DIR)/engine_%.txt: checks/targets.tcl $(ENGINE_TIMING_INPUTS) | $(LIBS_SS) $(LIBS_FF)
	$(call timing_session,checks/targets.tcl,engine)

$(TARGET_BLOCK_CLOCK): $(TARGETS_DIR)/block_%.txt: checks/targets.tcl $(BLOCK_TIMING_INPUTS) | $(LIBS_SS) $(LIBS_FF)
	$(call timing_session,checks/targets.tcl,block)

$(filter $(FLAT_DIR)/engine_%,$(FLAT_FIGURES)): $(FLAT_DIR)/engine_%.txt: checks/flat_timing.tcl \
		$(ENGINE_TIMING_INPUTS) | $(LIBS_SS) $(LIBS_FF)
	$(call timing_session,checks/flat_timing.tcl,engine)

$(filter $(FLAT_DIR)/block_%,$(FLAT_FIGURES)): $(FLAT_DIR)/block_%.txt: checks/flat_timing.tcl \
		$(BLOCK_TIMING_INPUTS) | $(LIBS_SS) $(LIBS_FF)
	$(call timing_session,checks/flat_timing.tcl,block)

$(TARGETS_DIR)/engine_layout.txt: $(ENGINE_DIR)/final.odb checks/targets.tcl
	$(call layout_session,LAYOUT_ODB='$<' KEEPOUT_UM=)

$(TARGETS_DIR)/top_layout.txt: $(SIGNED_TOP_DIR)/final.odb checks/targets.tcl $(TARGET_SETTINGS)
	$(call layout_session,LAYOUT_ODB='$<' KEEPOUT_UM='$(call keepout_um,$(TARGET_SETTINGS))')

.PHONY: targets flat-timing targets-bad

# a session that fails leaves no figures, which the summary then reports as not measured
targets:
	@mkdir -p $(TARGETS_DIR)
	-$(MAKE) --no-print-directory -k -j $(TARGET_SESSIONS) $(TARGET_FIGURES)
	$(judge_targets) --block-clock $(TARGET_BLOCK_CLOCK) --top-layout $(TARGETS_DIR)/top_layout.txt \
		--settings $(TARGET_SETTINGS) --summary $(TARGETS_DIR)/summary.txt

flat-timing:
	@mkdir -p $(FLAT_DIR)
	-$(MAKE) --no-print-directory -k -j $(TARGET_SESSIONS) $(FLAT_FIGURES)
	$(judge_flat) --figures $(FLAT_FIGURES) --summary $(FLAT_DIR)/summary.txt

# bad inputs, each of which must give the misses named
TARGET_BAD_DIR := $(TARGETS_DIR)/bad
FLAT_BAD_DIR := $(FLAT_DIR)/bad
TARGET_CUT := $(TARGET_BAD_DIR)/$(notdir $(firstword $(TARGET_BLOCK_CLOCK)))

# limits that no layout meets, with a keep-out that covers the die
$(TARGET_BAD_DIR)/top_layout.txt: $(SIGNED_TOP_DIR)/final.odb checks/targets.tcl $(TARGET_BAD_SETTINGS)
	$(call layout_session,LAYOUT_ODB='$<' KEEPOUT_UM='$(call keepout_um,$(TARGET_BAD_SETTINGS))')

# a copy of the top with a cell and a wire of another net moved into the keep-out
$(TARGET_BAD_DIR)/keepout.def: $(SIGNED_TOP_DIR)/final.def checks/targets.py $(TARGET_SETTINGS)
	@mkdir -p $(@D)
	$(PYTHON) checks/targets.py intrude --settings $(TARGET_SETTINGS) --def $< --out $@.part
	mv $@.part $@

$(TARGET_BAD_DIR)/keepout_layout.txt: $(TARGET_BAD_DIR)/keepout.def checks/targets.tcl $(TARGET_SETTINGS)
	$(call layout_session,LAYOUT_DEF='$<' LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(TOP_MEMORY_LEFS) $(TOP_ENGINE_LEF)' \
		KEEPOUT_UM='$(call keepout_um,$(TARGET_SETTINGS))')

# the engine alone with 400 ps more setup uncertainty on the core clock
$(FLAT_BAD_DIR)/tight.sdc:
	@mkdir -p $(@D)
	echo 'set_clock_uncertainty -setup 424.4 [get_clocks core_clk]' > $@

$(FLAT_BAD_DIR)/engine_slow_wide.txt: EXTRA_SDC = $(FLAT_BAD_DIR)/tight.sdc
$(FLAT_BAD_DIR)/engine_slow_wide.txt: $(FLAT_BAD_DIR)/engine_%.txt: checks/flat_timing.tcl $(ENGINE_TIMING_INPUTS) \
		$(FLAT_BAD_DIR)/tight.sdc | $(LIBS_SS)
	$(call timing_session,checks/flat_timing.tcl,engine)

targets-bad:
	$(MAKE) --no-print-directory -j $(TARGET_SESSIONS) $(TARGET_FIGURES) $(FLAT_FIGURES) $(TARGET_BAD_DIR)/top_layout.txt \
		$(TARGET_BAD_DIR)/keepout_layout.txt $(FLAT_BAD_DIR)/engine_slow_wide.txt
	$(judge_targets) --block-clock $(TARGET_BLOCK_CLOCK) --top-layout $(TARGET_BAD_DIR)/top_layout.txt \
		--settings $(TARGET_BAD_SETTINGS) --summary $(TARGET_BAD_DIR)/limits_summary.txt --expect-misses all
	$(judge_targets) --block-clock $(TARGET_BLOCK_CLOCK) --top-layout $(TARGET_BAD_DIR)/keepout_layout.txt \
		--settings $(TARGET_SETTINGS) --summary $(TARGET_BAD_DIR)/keepout_summary.txt \
		--expect-misses keepout_cells,keepout_wires
	head -n -1 $(firstword $(TARGET_BLOCK_CLOCK)) > $(TARGET_CUT)
	$(judge_targets) --block-clock $(TARGET_CUT) $(wordlist 2,99,$(TARGET_BLOCK_CLOCK)) \
		--top-layout $(TARGETS_DIR)/top_layout.txt --settings $(TARGET_SETTINGS) \
		--summary $(TARGET_BAD_DIR)/cut_summary.txt --expect-misses unmeasured
	$(judge_flat) --figures $(FLAT_BAD_DIR)/engine_slow_wide.txt $(filter-out %/engine_slow_wide.txt,$(FLAT_FIGURES)) \
		--summary $(FLAT_BAD_DIR)/summary.txt --expect-misses engine_slow_wide:setup
	$(judge_flat) --figures $(FLAT_BAD_DIR)/missing/engine_slow_wide.txt \
		$(filter-out %/engine_slow_wide.txt,$(FLAT_FIGURES)) --summary $(FLAT_BAD_DIR)/missing_summary.txt \
		--expect-misses unmeasured
	@echo "targets-bad: every check reported the misses of its bad input"
