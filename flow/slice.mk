SLICE_BUILD ?= build/slice
SLICE_REPORTS = $(SLICE_BUILD)/reports
SLICE_TOP = mel_slice
SLICE_RTL = $(addprefix rtl/,mel_slice.sv mel_fab_if.sv mel_tx_compress.sv mel_tx_pack.sv mel_rx_store.sv \
	mel_rx_decode.sv mel_slice_regs.sv mel_way_ram.sv mel_clock_gate.sv)
SLICE_SDC = constraints/slice.sdc
SLICE_MODES = func shift
SDC_HELPERS = /opt/signoff

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_VTS = R L
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_SLOW_LIBS = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
	SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
	$(KIT_LIB_DIR)/fakeregfile_64x64.lib
# flops without a scan twin stay out, so that synthesis maps to DFFHQN and the scan stage can swap every flop
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
KIT_SIGNAL_LAYERS = M1-M5
KIT_FAST_LIBS = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))
KIT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
KIT_FILL_CELLS = $(foreach vt,$(KIT_VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KIT_CELL_GDS = $(foreach vt,$(KIT_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# the way memories have no layout; sign-off takes them as black boxes
KIT_EMPTY_CELLS = fakeregfile_64x64
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export FLOW_COMMON = flow/common
export KIT_PLATFORM = $(PLATFORM_DIR)
export KIT_TECH_LEF KIT_CELL_LEFS KIT_MACRO_LEFS KIT_SLOW_LIBS KIT_DONT_USE KIT_SIGNAL_LAYERS KIT_FAST_LIBS KIT_FILL_CELLS

# content keys
# a stage runs again when the content of its inputs or its settings changes, not their dates: each key is
# rewritten only when its sum changes, and the stage depends on the key alone
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SLICE_COMMON = $(addprefix $(FLOW_COMMON)/,kit.tcl macros.tcl pins.tcl scan.tcl timing.tcl)

.PHONY: FORCE slice-synth slice-place slice-timing slice-cts slice-route slice-eco slice-finish slice-gds slice-views \
	slice-signoff ci-slice slice-clean

# synthesis
$(SLICE_BUILD)/1_synth.key: FORCE
	$(call content_key,$(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl,$(KIT_SLOW_LIBS) $(KIT_DONT_USE))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.key
	$(call synthesize,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_SDC),$@,$(SLICE_BUILD)/1_synth_stages,$(SLICE_REPORTS),$(KIT_SLOW_LIBS),$(KIT_DONT_USE))

# layout stages, each from the checkpoint of the one before
SLICE_STAGES = 2_floorplan 3_scan_swap 4_pdn 5_global_place 6_scan_stitch 7_place
SLICE_SCRIPT_2_floorplan = floorplan
SLICE_SCRIPT_3_scan_swap = scan_swap
SLICE_SCRIPT_4_pdn = pdn
SLICE_SCRIPT_5_global_place = global_place
SLICE_SCRIPT_6_scan_stitch = scan_stitch
SLICE_SCRIPT_7_place = place
SLICE_INPUT_2_floorplan = 1_synth.v
SLICE_INPUT_3_scan_swap = 2_floorplan.odb
SLICE_INPUT_4_pdn = 3_scan_swap.odb
SLICE_INPUT_5_global_place = 4_pdn.odb
SLICE_INPUT_6_scan_stitch = 5_global_place.odb
SLICE_INPUT_7_place = 6_scan_stitch.odb

define slice_stage
$(SLICE_BUILD)/$(1).key: $(SLICE_BUILD)/$(SLICE_INPUT_$(1)) FORCE
	$$(call content_key,$$< flow/slice/$(SLICE_SCRIPT_$(1)).tcl $(SLICE_COMMON) $(SLICE_SDC),$(KIT_SLOW_LIBS) $(KIT_DONT_USE))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).key
	@mkdir -p $(SLICE_REPORTS)
	$$(call layout,flow/slice/$(SLICE_SCRIPT_$(1)).tcl,$(SLICE_BUILD)/$(1).log,STAGE_SDC=$(SLICE_SDC) \
		STAGE_REPORTS=$(SLICE_REPORTS) STAGE_NETLIST=$(SLICE_BUILD)/1_synth.v \
		STAGE_IN=$(SLICE_BUILD)/$(SLICE_INPUT_$(1)) STAGE_OUT=$(SLICE_BUILD)/$(1))
endef
$(foreach stage,$(SLICE_STAGES),$(eval $(call slice_stage,$(stage))))

# timing of the placed slice in each sign-off mode
define slice_timing
$(SLICE_BUILD)/timing_$(1).key: $(SLICE_BUILD)/7_place.odb FORCE
	$$(call content_key,$$< flow/slice/report_timing.tcl $(SLICE_COMMON) $(SLICE_SDC) constraints/slice_$(1).sdc,$(1))

$(SLICE_REPORTS)/timing_$(1).tsv: $(SLICE_BUILD)/timing_$(1).key
	$$(call layout,flow/slice/report_timing.tcl,$(SLICE_BUILD)/timing_$(1).log,STAGE_MODE=$(1) \
		STAGE_SDC=constraints/slice_$(1).sdc STAGE_REPORTS=$(SLICE_REPORTS) STAGE_IN=$(SLICE_BUILD)/7_place.odb)
endef
$(foreach mode,$(SLICE_MODES),$(eval $(call slice_timing,$(mode))))

# equivalence of the stitched netlist with the rtl, scan outputs off and scan_en held low
$(SLICE_BUILD)/equivalence.key: $(SLICE_BUILD)/6_scan_stitch.odb FORCE
	$(call content_key,$(SLICE_BUILD)/6_scan_stitch.v $(SLICE_RTL) $(TOOLS_DIR)/slice_equivalence.yaml,$(KIT_SLOW_LIBS))

$(SLICE_BUILD)/equivalence/equivalence.log: $(SLICE_BUILD)/equivalence.key
	$(call equivalence,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_BUILD)/6_scan_stitch.v,$(SLICE_BUILD)/1_synth_stages,$(SLICE_BUILD)/equivalence,$(KIT_SLOW_LIBS),$(TOOLS_DIR)/slice_equivalence.yaml,scan_out)

# clock tree, routing, the repair on the routed database and finish, timed at SS and FF together
SLICE_BACKEND = 8_cts 9_route 10_eco 11_finish
SLICE_INPUT_8_cts = 7_place.odb
SLICE_INPUT_9_route = 8_cts.odb
SLICE_INPUT_10_eco = 9_route.odb
SLICE_INPUT_11_finish = 10_eco.odb
SLICE_PRODUCTS_11_finish = final.odb final.def final.v

define slice_backend_stage
$(SLICE_BUILD)/$(1).key: $(SLICE_BUILD)/$(SLICE_INPUT_$(1)) FORCE
	$$(call content_key,$$< flow/slice/$(1).tcl flow/slice/corners.tcl $(SLICE_COMMON) $(SLICE_SDC),$(KIT_SLOW_LIBS) \
		$(KIT_FAST_LIBS) $(KIT_FILL_CELLS))

$(SLICE_BUILD)/$(1).odb $(addprefix $(SLICE_BUILD)/,$(SLICE_PRODUCTS_$(1))) &: $(SLICE_BUILD)/$(1).key
	@mkdir -p $(SLICE_REPORTS)
	$$(call layout,flow/slice/$(1).tcl,$(SLICE_BUILD)/$(1).log,STAGE_SDC=$(SLICE_SDC) STAGE_REPORTS=$(SLICE_REPORTS) \
		STAGE_IN=$(SLICE_BUILD)/$(SLICE_INPUT_$(1)) STAGE_OUT=$(SLICE_BUILD)/$(1) STAGE_FINAL=$(SLICE_BUILD)/final)
endef
$(foreach stage,$(SLICE_BACKEND),$(eval $(call slice_backend_stage,$(stage))))

# gds: the routed DEF with the kit's cell layouts
SLICE_GDS_INPUTS = flow/slice/merge_gds.py $(KIT_LAYER_TECH) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_CELL_GDS)

$(SLICE_BUILD)/gds.key: $(SLICE_BUILD)/final.def FORCE
	$(call content_key,$< $(SLICE_GDS_INPUTS),$(KIT_EMPTY_CELLS))

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.key
	$(KLAYOUT_PYTHON) flow/slice/merge_gds.py --def $(SLICE_BUILD)/final.def --top $(SLICE_TOP) --tech $(KIT_LAYER_TECH) \
		--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) --gds $(KIT_CELL_GDS) --empty '$(KIT_EMPTY_CELLS)' \
		--out $@ > $(SLICE_BUILD)/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/gds.log; false; }

# hand-off views: the abstract and one timing view a corner, each corner in a session of its own, from the
# functional constraints without port drivers
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_CORNERS = ss tt ff
SLICE_VIEW_LIBS_ss = $(KIT_SLOW_LIBS)
SLICE_VIEW_LIBS_tt = $(KIT_TYPICAL_LIBS)
SLICE_VIEW_LIBS_ff = $(KIT_FAST_LIBS)
SLICE_VIEW_VARIABLES = STAGE_IN=$(SLICE_BUILD)/final.odb STAGE_SDC=$(SLICE_VIEWS)/views.sdc VIEW_CELL=mel_slice

$(SLICE_VIEWS)/views.key: $(SLICE_BUILD)/final.odb FORCE
	$(call content_key,$< $(FLOW_COMMON)/views.tcl $(FLOW_COMMON)/kit.tcl $(SLICE_SDC) constraints/slice_func.sdc,\
		$(KIT_SLOW_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_FAST_LIBS))

$(SLICE_VIEWS)/$(SLICE_TOP).lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib) &: \
		$(SLICE_VIEWS)/views.key
	printf 'set port_drivers 0\nsource constraints/slice_func.sdc\n' > $(SLICE_VIEWS)/views.sdc
	$(call layout,$(FLOW_COMMON)/views.tcl,$(SLICE_VIEWS)/ss.log,$(SLICE_VIEW_VARIABLES) VIEW_CORNER=ss \
		VIEW_LIBS='$(SLICE_VIEW_LIBS_ss)' VIEW_LIB=$(SLICE_VIEWS)/$(SLICE_TOP)_ss.lib VIEW_LEF=$(SLICE_VIEWS)/$(SLICE_TOP).lef)
	$(call layout,$(FLOW_COMMON)/views.tcl,$(SLICE_VIEWS)/tt.log,$(SLICE_VIEW_VARIABLES) VIEW_CORNER=tt \
		VIEW_LIBS='$(SLICE_VIEW_LIBS_tt)' VIEW_LIB=$(SLICE_VIEWS)/$(SLICE_TOP)_tt.lib)
	$(call layout,$(FLOW_COMMON)/views.tcl,$(SLICE_VIEWS)/ff.log,$(SLICE_VIEW_VARIABLES) VIEW_CORNER=ff \
		VIEW_LIBS='$(SLICE_VIEW_LIBS_ff)' VIEW_LIB=$(SLICE_VIEWS)/$(SLICE_TOP)_ff.lib)

# targets
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-place: $(SLICE_BUILD)/7_place.odb
slice-timing: $(foreach mode,$(SLICE_MODES),$(SLICE_REPORTS)/timing_$(mode).tsv)
slice-cts: $(SLICE_BUILD)/8_cts.odb
slice-route: $(SLICE_BUILD)/9_route.odb
slice-eco: $(SLICE_BUILD)/10_eco.odb
slice-finish: $(SLICE_BUILD)/final.def
slice-gds: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_VIEWS)/$(SLICE_TOP).lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/$(SLICE_TOP)_$(corner).lib)

# the whole sign-off of the slice, one run at a time: it takes about half an hour and much memory
slice-signoff: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.def
	signoff run signoff/slice.toml

# the gate in continuous integration: through global placement and the scan stitch, then equivalence
SLICE_GATE_START := $(shell date +%s)
ci-slice: $(SLICE_BUILD)/6_scan_stitch.odb $(SLICE_BUILD)/equivalence/equivalence.log
	@echo "slice gate: $$(( $$(date +%s) - $(SLICE_GATE_START) )) s"

slice-clean:
	rm -rf $(SLICE_BUILD)
