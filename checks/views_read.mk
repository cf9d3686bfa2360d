VIEWS_READ_DIR := $(BUILD)/views_read
VIEWS_READ_BAD_DIR := $(VIEWS_READ_DIR)/bad
VIEWS_READ_LEVELS := top engine
VIEWS_READ_MODES := wide narrow shift
VIEWS_READ_CORNERS := slow typical fast
VIEWS_READ_SESSIONS ?= 4

# each level: its design, the folder that holds its views and final netlist, its Liberty for a mode and corner, and
# the macros of its netlist; another release's views are read with VIEWS_READ_FOLDER_top=... VIEWS_READ_FOLDER_engine=...
VIEWS_READ_FOLDER_top ?= $(TOP_VIEW_DIR)
VIEWS_READ_FOLDER_engine ?= $(ENGINE_DIR)
VIEWS_READ_DESIGN_top := $(TOP)
VIEWS_READ_DESIGN_engine := $(ENGINE)
views_read_lib_top = $(VIEWS_READ_FOLDER_top)/$(TOP)_$(1)_$(2).lib
views_read_lib_engine = $(VIEWS_READ_FOLDER_engine)/$(ENGINE)_$(2).lib
VIEWS_READ_MACRO_LEFS_top := $(TOP_MEMORY_LEFS) $(VIEWS_READ_FOLDER_engine)/$(ENGINE).lef
views_read_macro_libs_top = $(TOP_MACRO_LIBS) $(VIEWS_READ_FOLDER_engine)/$(ENGINE)_$(1).lib
VIEWS_READ_MACRO_LEFS_engine :=
views_read_macro_libs_engine =

views_read_netlist = $(VIEWS_READ_FOLDER_$(1))/final.v
views_read_lef = $(VIEWS_READ_FOLDER_$(1))/$(VIEWS_READ_DESIGN_$(1)).lef
views_read_sdc = $(VIEWS_READ_FOLDER_$(1))/views/$(VIEWS_READ_DESIGN_$(1))_$(2)_$(3).sdc

VIEWS_READ_CASES := $(foreach level,$(VIEWS_READ_LEVELS),$(foreach mode,$(VIEWS_READ_MODES),\
	$(foreach corner,$(VIEWS_READ_CORNERS),$(level)_$(mode)_$(corner))))
VIEWS_READ_FIGURES := $(foreach case,$(VIEWS_READ_CASES),$(foreach leg,abstract flat,$(VIEWS_READ_DIR)/$(case)/$(leg).txt))

# one session: $(call views_read_session,LEVEL,CORNER,LEG,LEVEL_LEF,LEVEL_LIB,SDC); the log stays when it fails
define views_read_session
@mkdir -p $(@D)
rm -f $@
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(VIEWS_READ_MACRO_LEFS_$(1))' \
CORNER_LIBS='$(VIEW_CORNER_LIBS_$(2))' MACRO_LIBS='$(call views_read_macro_libs_$(1),$(2))' \
DESIGN=$(VIEWS_READ_DESIGN_$(1)) NETLIST='$(call views_read_netlist,$(1))' LEG=$(3) LEVEL_LEF='$(4)' LEVEL_LIB='$(5)' \
WRAPPER='$(VIEWS_READ_DIR)/$(1)_wrapper.v' WRAPPER_DESIGN=$(VIEWS_READ_DESIGN_$(1))_wrapper \
INSTANCE=u_$(VIEWS_READ_DESIGN_$(1)) SDC_FILE='$(6)' OUT_FILE='$@.part' \
	$(OPENROAD) checks/views_read.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
mv $@.part $@
endef

# the hand-off file as it applies at the pins of the timing model: $(call views_read_boundary,LEVEL,SDC)
define views_read_boundary
@mkdir -p $(@D)
$(PYTHON) checks/views_read.py boundary --sdc $(2) --wrapper $(VIEWS_READ_DESIGN_$(1))_wrapper \
	--instance u_$(VIEWS_READ_DESIGN_$(1)) --out $(@D)/boundary.sdc.part --counts $(@D)/counts.txt
mv $(@D)/boundary.sdc.part $(@D)/boundary.sdc
endef

define views_read_level
$(VIEWS_READ_DIR)/$(1)_wrapper.v: checks/views_read.py $(call views_read_netlist,$(1))
	@mkdir -p $$(@D)
	$(PYTHON) checks/views_read.py wrapper --netlist $(call views_read_netlist,$(1)) --design $(VIEWS_READ_DESIGN_$(1)) \
		--wrapper $(VIEWS_READ_DESIGN_$(1))_wrapper --instance u_$(VIEWS_READ_DESIGN_$(1)) --out $$@
endef
$(foreach level,$(VIEWS_READ_LEVELS),$(eval $(call views_read_level,$(level))))

define views_read_rules
$(VIEWS_READ_DIR)/$(1)_$(2)_$(3)/boundary.sdc: checks/views_read.py $(call views_read_sdc,$(1),$(2),$(3))
	$$(call views_read_boundary,$(1),$(call views_read_sdc,$(1),$(2),$(3)))

$(VIEWS_READ_DIR)/$(1)_$(2)_$(3)/abstract.txt: $(VIEWS_READ_DIR)/$(1)_$(2)_$(3)/boundary.sdc checks/views_read.tcl \
		$(VIEWS_READ_DIR)/$(1)_wrapper.v $(call views_read_lef,$(1)) $(call views_read_lib_$(1),$(2),$(3)) \
		| $(VIEW_CORNER_LIBS_$(3))
	$$(call views_read_session,$(1),$(3),abstract,$(call views_read_lef,$(1)),$(call views_read_lib_$(1),$(2),$(3)),$$<)

$(VIEWS_READ_DIR)/$(1)_$(2)_$(3)/flat.txt: $(call views_read_sdc,$(1),$(2),$(3)) checks/views_read.tcl \
		$(call views_read_netlist,$(1)) | $(VIEW_CORNER_LIBS_$(3))
	$$(call views_read_session,$(1),$(3),flat,,,$$<)
endef
$(foreach level,$(VIEWS_READ_LEVELS),$(foreach mode,$(VIEWS_READ_MODES),$(foreach corner,$(VIEWS_READ_CORNERS),\
	$(eval $(call views_read_rules,$(level),$(mode),$(corner))))))

views_read_case = $(1) $(VIEWS_READ_DESIGN_$(2)) $(call views_read_netlist,$(2)) $(3)/counts.txt $(3)/abstract.txt \
	$(3)/flat.txt

.PHONY: views-read views-read-bad

# a session that fails leaves no figures, which the judgement reports with the end of its log. Figures of an earlier
# run are removed first, because a view that has gone missing stops make before its session and would leave them.
views-read:
	@mkdir -p $(VIEWS_READ_DIR)
	rm -f $(VIEWS_READ_FIGURES)
	-$(MAKE) --no-print-directory -k -j $(VIEWS_READ_SESSIONS) $(VIEWS_READ_FIGURES)
	$(PYTHON) checks/views_read.py judge --summary $(VIEWS_READ_DIR)/summary.txt \
		$(foreach level,$(VIEWS_READ_LEVELS),$(foreach mode,$(VIEWS_READ_MODES),$(foreach corner,$(VIEWS_READ_CORNERS),\
		--case $(call views_read_case,$(level)_$(mode)_$(corner),$(level),$(VIEWS_READ_DIR)/$(level)_$(mode)_$(corner)))))

# bad inputs, each on the top's wide-mode slow views: the LEF without the pin ring_out_valid, the Liberty with
# pps_out renamed, and the constraints with an output delay on a port that does not exist
VIEWS_READ_BAD_CASE := $(VIEWS_READ_DIR)/top_wide_slow
VIEWS_READ_BAD_LEF := $(call views_read_lef,top)
VIEWS_READ_BAD_LIB := $(call views_read_lib_top,wide,slow)
VIEWS_READ_BAD_SDC := $(call views_read_sdc,top,wide,slow)

$(VIEWS_READ_BAD_DIR)/lef_pin/$(TOP).lef: $(VIEWS_READ_BAD_LEF)
	@mkdir -p $(@D)
	sed '/^ *PIN ring_out_valid$$/,/^ *END ring_out_valid$$/d' $< > $@.part
	[ $$(grep -c '^ *PIN ' $<) -eq $$(( $$(grep -c '^ *PIN ' $@.part) + 1 )) ]
	mv $@.part $@

$(VIEWS_READ_BAD_DIR)/lib_pin/$(TOP).lib: $(VIEWS_READ_BAD_LIB)
	@mkdir -p $(@D)
	sed 's/pin("pps_out")/pin("pps_strobe")/' $< > $@.part
	[ $$(diff $< $@.part | grep -c '^>') -eq 1 ]
	mv $@.part $@

$(VIEWS_READ_BAD_DIR)/sdc_port/handoff.sdc: $(VIEWS_READ_BAD_SDC)
	@mkdir -p $(@D)
	{ cat $<; echo 'set_output_delay 300.0 -clock [get_clocks {core_clk}] -max [get_ports {pps_late}]'; } > $@.part
	mv $@.part $@

# the pin cases share the good constraints and flat session, which their faults do not touch
$(VIEWS_READ_BAD_DIR)/lef_pin/counts.txt $(VIEWS_READ_BAD_DIR)/lib_pin/counts.txt: $(VIEWS_READ_BAD_CASE)/boundary.sdc
	@mkdir -p $(@D)
	cp $(<D)/counts.txt $@

$(VIEWS_READ_BAD_DIR)/lef_pin/flat.txt $(VIEWS_READ_BAD_DIR)/lib_pin/flat.txt: $(VIEWS_READ_BAD_CASE)/flat.txt
	@mkdir -p $(@D)
	cp $(<:.txt=.log) $(@:.txt=.log)
	cp $< $@

$(VIEWS_READ_BAD_DIR)/sdc_port/boundary.sdc: $(VIEWS_READ_BAD_DIR)/sdc_port/handoff.sdc checks/views_read.py
	$(call views_read_boundary,top,$<)

$(VIEWS_READ_BAD_DIR)/lef_pin/abstract.txt: $(VIEWS_READ_BAD_DIR)/lef_pin/$(TOP).lef $(VIEWS_READ_BAD_CASE)/boundary.sdc \
		checks/views_read.tcl $(VIEWS_READ_DIR)/top_wrapper.v | $(LIBS_SS)
	$(call views_read_session,top,slow,abstract,$<,$(VIEWS_READ_BAD_LIB),$(VIEWS_READ_BAD_CASE)/boundary.sdc)

$(VIEWS_READ_BAD_DIR)/lib_pin/abstract.txt: $(VIEWS_READ_BAD_DIR)/lib_pin/$(TOP).lib $(VIEWS_READ_BAD_CASE)/boundary.sdc \
		checks/views_read.tcl $(VIEWS_READ_DIR)/top_wrapper.v | $(LIBS_SS)
	$(call views_read_session,top,slow,abstract,$(VIEWS_READ_BAD_LEF),$<,$(VIEWS_READ_BAD_CASE)/boundary.sdc)

$(VIEWS_READ_BAD_DIR)/sdc_port/abstract.txt: $(VIEWS_READ_BAD_DIR)/sdc_port/boundary.sdc checks/views_read.tcl \
		$(VIEWS_READ_DIR)/top_wrapper.v | $(LIBS_SS)
	$(call views_read_session,top,slow,abstract,$(VIEWS_READ_BAD_LEF),$(VIEWS_READ_BAD_LIB),$<)

$(VIEWS_READ_BAD_DIR)/sdc_port/flat.txt: $(VIEWS_READ_BAD_DIR)/sdc_port/handoff.sdc checks/views_read.tcl | $(LIBS_SS)
	$(call views_read_session,top,slow,flat,,,$<)

views-read-bad:
	rm -rf $(VIEWS_READ_BAD_DIR) $(VIEWS_READ_BAD_CASE)/flat.txt
	-$(MAKE) --no-print-directory -k -j $(VIEWS_READ_SESSIONS) \
		$(foreach case,lef_pin lib_pin sdc_port,$(VIEWS_READ_BAD_DIR)/$(case)/abstract.txt \
		$(VIEWS_READ_BAD_DIR)/$(case)/flat.txt) $(VIEWS_READ_BAD_DIR)/lef_pin/counts.txt \
		$(VIEWS_READ_BAD_DIR)/lib_pin/counts.txt
	$(PYTHON) checks/views_read.py judge --summary $(VIEWS_READ_BAD_DIR)/summary.txt \
		--case $(call views_read_case,lef_pin,top,$(VIEWS_READ_BAD_DIR)/lef_pin) \
		--case $(call views_read_case,lib_pin,top,$(VIEWS_READ_BAD_DIR)/lib_pin) \
		--case $(call views_read_case,sdc_port,top,$(VIEWS_READ_BAD_DIR)/sdc_port) \
		--expect lef_pin pins --expect lib_pin pins --expect sdc_port log
