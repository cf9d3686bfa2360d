# tools
SYNTH := gatesyn
PNR := laypnr -exit
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad -exit -no_init
# settings that the project's own timing scripts source in the router's timer
TIMER_SETTINGS := tools/timer_settings.tcl
PYTHON := python3

# kit
KIT := $(BUILD)/kit
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
VT_TAGS := LVT RVT SLVT

# one corner's Liberty for every Vt, as run-time copies in $(KIT)
kit_libs = $(foreach vt,$(VT_TAGS), \
  $(KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(KIT)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)

$(KIT)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(KIT)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# cells barred in synthesis: the platform's congestion bar, scan flops (placed by the flow) and flops without a scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*
# cells barred in layout; scan flops are free to be sized
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

# content stamp: $(1) lists the md5 of the files $(2) and the words $(3), and is rewritten only when that list changes.
# It holds no folder names, so the same tree built in another folder or under another BUILD finds its stages done.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) | cut -d ' ' -f 1; echo '$(notdir $(strip $(3)))'; echo 'threads $(LAYOUT_THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis: $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACKBOXES,MACRO_LIBS)
# writes OUT_DIR/synth.v, its log, the estimate behind its timing (synth_estimate.txt) and the stages that
# guide the equivalence check; MACRO_LIBS are the Liberty views of black boxes
define synthesize
@mkdir -p $(4)
rm -rf $(4)/stages
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_BLACKBOXES='$(5)' \
SYNTH_LIBS='$(LIBS_SS)' SYNTH_MACRO_LIBS='$(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(LAYOUT_THREADS)' \
	$(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
grep -E 'FLOW-04[02]|PROOF-001' $(4)/synth.log || true
endef

# layout step: $(call layout,SCRIPT,OUT_DIR,LOG) with the kit and the step's settings in the environment
define layout
@mkdir -p $(2)
TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' LIB_FILES='$(LIBS_SS)' RC_SCRIPT='$(RC_SCRIPT)' \
DONT_USE='$(PNR_DONT_USE)' THREADS='$(LAYOUT_THREADS)' PLATFORM_DIR='$(PLATFORM_DIR)' OUT_DIR='$(2)' \
	$(PNR) $(1) > $(2)/$(3).log 2>&1 || { tail -40 $(2)/$(3).log; exit 1; }
endef

# layout picture from a DEF: $(call picture,DEF,PNG)
define picture
QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' DEF_FILE='$(1)' IMAGE_FILE='$(2)' \
	$(OPENROAD) flow/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# equivalence of a netlist with scan to the RTL: $(call equivalence,TOP,FILES,NETLIST,STAGES,OUT_DIR)
# OUT_DIR/equivalent.log is written only when the proof passes
# scan outputs leave both designs and scan_en is held low; eqcheck refuses links and inputs in its own
# folder, so it runs in the real OUT_DIR with its inputs one level below
define equivalence
@mkdir -p $(5)/in
$(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out -o $(5)/in/ref.v $(2) \
	> $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
$(PYTHON) tools/equiv_netlist.py $(3) $(5)/in/net.v scan_out
libs=$$(for lib in $(LIBS_SS); do printf "'%s', " "$$(realpath $$lib)"; done); \
printf '%s\n' \
	"input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" "liberty_files: [$${libs%, }]" \
	"mode: replace" "golden_x: free" "coarse_cells: true" "control_rule: off" \
	"clock: [core_clk, ring_clk]" "constants: {scan_en: 0}" \
	"hints: ['$$(realpath $(4))']" "threads: $(THREADS)" "budget_wall_s: 3600" \
	"report_json: equiv.json" > $(5)/job.yaml
cd "$$(realpath $(5))" && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
cp $(5)/equiv.log $(5)/equivalent.log
tail -3 $(5)/equivalent.log
endef

# simulation: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
VERILATOR := verilator
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)
# simulator options: its thread count, and a netlist run without delays, with specify paths and timing checks off
SIM_THREADS = --threads $(THREADS)
SIM_NETLIST = +nospecify
