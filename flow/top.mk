# the top: make top-place and top-timing, make top-route and top-gds for its back end, or make ci-top for the
# gate through global placement with the floorplan check of both levels; it takes the kit settings, the content
# keys and the slice's checkpoints from the slice's make include

TOP_BUILD ?= build/top
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_NAME = mel_top
TOP_RTL = $(addprefix rtl/,mel_top.sv mel_tx_arb.sv mel_rx_bcast.sv mel_ring_node.sv mel_cfg_bus.sv \
	mel_reset_ctrl.sv mel_sync.sv mel_clock_gate.sv)
TOP_SDC = constraints/top.sdc
# the layout stages also time every slice pin against the slice's port budgets
TOP_FLOW_SDC = constraints/top_flow.sdc
TOP_MODES = func shift
TOP_SIGNAL_LAYERS = M2-M7
SLICE_BUILD ?= build/slice

# slice views
# through placement, the slice's own views once its flow has written them, else provisional ones from its
# latest checkpoint, one corner a session, written from the slice's constraints without their input drivers;
# the back end always takes the slice's own, since the top's tree is balanced to their insertion delay
TOP_VIEWS = $(TOP_BUILD)/slice_views
TOP_SLICE_SOURCE ?= $(SLICE_BUILD)/7_place.odb
TOP_SLICE_FINAL ?= $(SLICE_BUILD)/views
TOP_SLICE_VIEWS = $(if $(wildcard $(TOP_SLICE_FINAL)/mel_slice.lef),$(TOP_SLICE_FINAL),$(TOP_VIEWS))
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/mel_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/mel_slice_ss.lib
TOP_FINAL_LEF = $(TOP_SLICE_FINAL)/mel_slice.lef
TOP_FINAL_LIBS = $(TOP_SLICE_FINAL)/mel_slice_ss.lib $(TOP_SLICE_FINAL)/mel_slice_ff.lib
TOP_VIEW_CORNERS = ss tt ff
TOP_VIEW_LIBS_ss = $(KIT_SLOW_LIBS)
TOP_VIEW_LIBS_tt = $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
TOP_VIEW_LIBS_ff = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))

TOP_COMMON = $(wildcard $(FLOW_COMMON)/*.tcl)
TOP_SETTINGS = flow/top/settings.tcl
TOP_GRID = flow/top/power_grid.tcl
TOP_VARIABLES = KIT_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB)

.PRECIOUS: $(TOP_BUILD)/%.key $(TOP_BUILD)/timing_%.key $(TOP_VIEWS)/%.key

.PHONY: top-final-views top-views top-synth top-place top-timing top-cts top-route top-finish top-gds check-floorplan \
	check-floorplan-placed check-floorplan-bad top-early ci-top top-clean

$(TOP_VIEWS)/views.key: $(TOP_SLICE_SOURCE) FORCE
	$(call content_key,$< flow/top/slice_views.tcl $(FLOW_COMMON)/kit.tcl $(SLICE_SDC),$(KIT_SLOW_LIBS))

TOP_VIEW_VARIABLES = STAGE_IN=$(TOP_SLICE_SOURCE) STAGE_SDC=$(TOP_VIEWS)/slice_views.sdc

$(TOP_VIEWS)/mel_slice.lef $(addprefix $(TOP_VIEWS)/mel_slice_,$(addsuffix .lib,$(TOP_VIEW_CORNERS))) &: $(TOP_VIEWS)/views.key
	printf 'set port_drivers 0\nsource %s\n' $(SLICE_SDC) > $(TOP_VIEWS)/slice_views.sdc
	$(call layout,flow/top/slice_views.tcl,$(TOP_VIEWS)/ss.log,$(TOP_VIEW_VARIABLES) VIEW_CORNER=ss \
		VIEW_LIBS='$(TOP_VIEW_LIBS_ss)' VIEW_LIB=$(TOP_VIEWS)/mel_slice_ss.lib VIEW_LEF=$(TOP_VIEWS)/mel_slice.lef)
	$(call layout,flow/top/slice_views.tcl,$(TOP_VIEWS)/tt.log,$(TOP_VIEW_VARIABLES) VIEW_CORNER=tt \
		VIEW_LIBS='$(TOP_VIEW_LIBS_tt)' VIEW_LIB=$(TOP_VIEWS)/mel_slice_tt.lib)
	$(call layout,flow/top/slice_views.tcl,$(TOP_VIEWS)/ff.log,$(TOP_VIEW_VARIABLES) VIEW_CORNER=ff \
		VIEW_LIBS='$(TOP_VIEW_LIBS_ff)' VIEW_LIB=$(TOP_VIEWS)/mel_slice_ff.lib)

# synthesis, with the slice as a hardened block
$(TOP_BUILD)/1_synth.key: $(TOP_SLICE_LIB) FORCE
	$(call content_key,$(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOOLS_DIR)/synth.tcl,$(KIT_SLOW_LIBS) $(KIT_DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.key
	$(call synthesize,$(TOP_NAME),$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/1_synth_stages,$(TOP_REPORTS),$(KIT_SLOW_LIBS) $(TOP_SLICE_LIB),$(KIT_DONT_USE))

# layout stages, each from the checkpoint of the one before
TOP_STAGES = 2_floorplan 3_scan_swap 4_grid 5_global_place 6_scan_stitch 7_place
TOP_SCRIPT_2_floorplan = floorplan
TOP_SCRIPT_3_scan_swap = scan_swap
TOP_SCRIPT_4_grid = grid
TOP_SCRIPT_5_global_place = global_place
TOP_SCRIPT_6_scan_stitch = scan_stitch
TOP_SCRIPT_7_place = place
TOP_INPUT_2_floorplan = 1_synth.v
TOP_INPUT_3_scan_swap = 2_floorplan.odb
TOP_INPUT_4_grid = 3_scan_swap.odb
TOP_INPUT_5_global_place = 4_grid.odb
TOP_INPUT_6_scan_stitch = 5_global_place.odb
TOP_INPUT_7_place = 6_scan_stitch.odb

define top_stage
$(TOP_BUILD)/$(1).key: $(TOP_BUILD)/$(TOP_INPUT_$(1)) $(TOP_SLICE_LEF) FORCE
	$$(call content_key,$$< flow/top/$(TOP_SCRIPT_$(1)).tcl $(TOP_SETTINGS) $(TOP_GRID) $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB),$(KIT_SLOW_LIBS) $(KIT_DONT_USE) $(TOP_SIGNAL_LAYERS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).key
	@mkdir -p $(TOP_REPORTS)
	$$(call layout,flow/top/$(TOP_SCRIPT_$(1)).tcl,$(TOP_BUILD)/$(1).log,$(TOP_VARIABLES) STAGE_SDC=$(TOP_FLOW_SDC) \
		STAGE_REPORTS=$(TOP_REPORTS) STAGE_NETLIST=$(TOP_BUILD)/1_synth.v \
		STAGE_IN=$(TOP_BUILD)/$(TOP_INPUT_$(1)) STAGE_OUT=$(TOP_BUILD)/$(1))
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

# clock tree, routing and finish, timed at SS and FF together with the slice's own views, and with the layout
# tool's own settings for them
TOP_BACKEND = 8_cts 9_route 10_eco 10_eco_hold 11_finish
TOP_SCRIPT_8_cts = cts
TOP_SCRIPT_9_route = route
TOP_SCRIPT_10_eco = eco
TOP_SCRIPT_10_eco_hold = eco_hold
TOP_SCRIPT_11_finish = finish
TOP_INPUT_8_cts = 7_place.odb
TOP_INPUT_9_route = 8_cts.odb
TOP_INPUT_10_eco = 9_route.odb
TOP_INPUT_10_eco_hold = 10_eco.odb
TOP_INPUT_11_finish = 10_eco_hold.odb
TOP_PRODUCTS_11_finish = final.odb final.def final.v final.spef
# the eco stages time with the sign-off's functional constraints, setup at SS and then hold at FF
TOP_KEY_FILES_10_eco = constraints/top_func.sdc flow/top/eco_route.tcl
TOP_KEY_FILES_10_eco_hold = constraints/top_func.sdc flow/top/eco_route.tcl $(TOOLS_DIR)/top_eco.tcl
TOP_BACKEND_FILES = flow/top/corners.tcl flow/top/balance.tcl flow/top/hold.tcl $(TOOLS_DIR)/top_backend.tcl $(TOP_FINAL_LIBS)
TOP_BACKEND_VARIABLES = KIT_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) TOP_SLICE_LIB=$(word 1,$(TOP_FINAL_LIBS)) \
	TOP_SLICE_FAST_LIB=$(word 2,$(TOP_FINAL_LIBS)) TOP_LAYOUT_SETTINGS=$(TOOLS_DIR)/top_backend.tcl \
	TOP_ECO_SETTINGS=$(TOOLS_DIR)/top_eco.tcl

define top_backend_stage
$(TOP_BUILD)/$(1).key: $(TOP_BUILD)/$(TOP_INPUT_$(1)) $(TOP_FINAL_LIBS) FORCE
	$$(call content_key,$$< flow/top/$(TOP_SCRIPT_$(1)).tcl $(TOP_BACKEND_FILES) $(TOP_COMMON) $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_KEY_FILES_$(1)),$(KIT_SLOW_LIBS) \
		$(KIT_FAST_LIBS) $(KIT_DONT_USE) $(KIT_FILL_CELLS) $(TOP_SIGNAL_LAYERS))

$(TOP_BUILD)/$(1).odb $(addprefix $(TOP_BUILD)/,$(TOP_PRODUCTS_$(1))) &: $(TOP_BUILD)/$(1).key
	@mkdir -p $(TOP_REPORTS)
	$$(call layout,flow/top/$(TOP_SCRIPT_$(1)).tcl,$(TOP_BUILD)/$(1).log,$(TOP_BACKEND_VARIABLES) STAGE_SDC=$(TOP_FLOW_SDC) \
		STAGE_REPORTS=$(TOP_REPORTS) STAGE_IN=$(TOP_BUILD)/$(TOP_INPUT_$(1)) STAGE_OUT=$(TOP_BUILD)/$(1) \
		STAGE_FINAL=$(TOP_BUILD)/final)
endef
$(foreach stage,$(TOP_BACKEND),$(eval $(call top_backend_stage,$(stage))))

# gds: the routed top with the kit's cell layouts and the slice's own GDS at its four placements
TOP_GDS_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TOP_FINAL_LEF)
TOP_GDS_INPUTS = flow/top/assemble_gds.py $(KIT_LAYER_TECH) $(TOP_GDS_LEFS) $(KIT_CELL_GDS) $(SLICE_BUILD)/final.gds

$(TOP_BUILD)/gds.key: $(TOP_BUILD)/final.def $(SLICE_BUILD)/final.gds $(TOP_FINAL_LEF) FORCE
	$(call content_key,$< $(TOP_GDS_INPUTS),$(KIT_EMPTY_CELLS))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.key
	$(KLAYOUT_PYTHON) flow/top/assemble_gds.py --def $(TOP_BUILD)/final.def --top $(TOP_NAME) --tech $(KIT_LAYER_TECH) \
		--lef $(TOP_GDS_LEFS) --gds $(KIT_CELL_GDS) --block mel_slice --block-gds $(SLICE_BUILD)/final.gds \
		--placements 4 --empty $(KIT_EMPTY_CELLS) --out $@ > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; false; }
	@grep -E '^(wrote|  mel_slice)' $(TOP_BUILD)/gds.log

# timing of the placed top in each sign-off mode
$(TOP_BUILD)/timing_%.key: $(TOP_BUILD)/7_place.odb FORCE
	$(call content_key,$< flow/top/report_timing.tcl $(TOP_COMMON) $(TOP_SDC) constraints/top_$*.sdc,$*)

$(TOP_REPORTS)/timing_%.tsv: $(TOP_BUILD)/timing_%.key
	$(call layout,flow/top/report_timing.tcl,$(TOP_BUILD)/timing_$*.log,$(TOP_VARIABLES) STAGE_MODE=$* \
		STAGE_SDC=constraints/top_$*.sdc STAGE_REPORTS=$(TOP_REPORTS) STAGE_IN=$(TOP_BUILD)/7_place.odb)

# floorplan and scan check of both levels, on the placed databases and the flow's settings
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)
FLOORPLAN_SETTINGS = CHECK_TOP_LAYERS=$(TOP_SIGNAL_LAYERS) CHECK_SLICE_LAYERS=$(KIT_SIGNAL_LAYERS) \
	CHECK_SETTINGS=$(TOP_SETTINGS) CHECK_LEFS='$(FLOORPLAN_LEFS)'

# $(call floorplan_check,stage,report suffix,more variables for the top): the slice's start after its scan
# swap, the slice and the top at the stage, each in its own session; fails if any of them does
define floorplan_check
	$(FLOORPLAN_SETTINGS) CHECK_LEVEL=slice_start CHECK_DEF=$(SLICE_BUILD)/3_scan_swap.def \
		CHECK_REPORT=$(TOP_REPORTS)/floorplan_slice_start$(2).tsv $(FLOORPLAN_CHECK) > $(TOP_BUILD)/floorplan_slice_start$(2).log 2>&1; \
	start=$$?; \
	$(FLOORPLAN_SETTINGS) CHECK_LEVEL=slice CHECK_DEF=$(SLICE_BUILD)/$(1).def CHECK_LEGAL=$(if $(filter 7_place,$(1)),1,0) \
		CHECK_REPORT=$(TOP_REPORTS)/floorplan_slice$(2).tsv $(FLOORPLAN_CHECK) > $(TOP_BUILD)/floorplan_slice$(2).log 2>&1; \
	slice=$$?; \
	$(FLOORPLAN_SETTINGS) CHECK_LEVEL=top CHECK_DEF=$(TOP_BUILD)/$(1).def CHECK_LEGAL=$(if $(filter 7_place,$(1)),1,0) \
		CHECK_SLICE_LEF=$(TOP_SLICE_LEF) $(3) \
		CHECK_REPORT=$(TOP_REPORTS)/floorplan_top$(2).tsv $(FLOORPLAN_CHECK) > $(TOP_BUILD)/floorplan_top$(2).log 2>&1; \
	top=$$?; \
	grep -h -E '^(FAIL|floorplan check)' $(TOP_BUILD)/floorplan_slice_start$(2).log $(TOP_BUILD)/floorplan_slice$(2).log \
		$(TOP_BUILD)/floorplan_top$(2).log; \
	test $$start -eq 0 && test $$slice -eq 0 && test $$top -eq 0
endef

# the gate: both levels through global placement and the scan stitch
check-floorplan: $(TOP_BUILD)/6_scan_stitch.odb $(SLICE_BUILD)/6_scan_stitch.odb
	@mkdir -p $(TOP_REPORTS)
	@$(call floorplan_check,6_scan_stitch,,)

check-floorplan-placed: $(TOP_BUILD)/7_place.odb $(SLICE_BUILD)/7_place.odb
	@mkdir -p $(TOP_REPORTS)
	@$(call floorplan_check,7_place,_placed,)

# the same check on a copy of the top that tests/cases/floorplan_bad.tcl spoils: this target passes only
# when the check fails
check-floorplan-bad: $(TOP_BUILD)/7_place.odb $(SLICE_BUILD)/7_place.odb
	@mkdir -p $(TOP_REPORTS)
	@if $(call floorplan_check,7_place,_bad,CHECK_EDIT=tests/cases/floorplan_bad.tcl); then \
		echo "the floorplan check passed a spoiled floorplan"; false; \
	else \
		echo "the floorplan check failed on the spoiled floorplan, as it must"; \
	fi

# constraints and taps of the top before routing
top-early: $(TOP_BUILD)/6_scan_stitch.odb
	signoff run signoff/top.toml -j $(JOBS) --early $(TOP_BUILD)/6_scan_stitch.def --out build/signoff/top.early

top-views: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
top-synth: $(TOP_BUILD)/1_synth.v
top-place: $(TOP_BUILD)/7_place.odb
top-timing: $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/timing_$(mode).tsv)
top-cts: $(TOP_BUILD)/8_cts.odb
top-route: $(TOP_BUILD)/9_route.odb
top-finish: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

TOP_GATE_START := $(shell date +%s)
ci-top: check-floorplan
	@echo "top gate: $$(( $$(date +%s) - $(TOP_GATE_START) )) s"

top-clean:
	rm -rf $(TOP_BUILD)

# the top's hand-off views: the abstract and one timing view a corner, each corner in a session of its own
# with the slice's view of that corner, from the functional constraints without port drivers
TOP_FINAL_VIEWS = $(TOP_BUILD)/views
TOP_FINAL_VIEW_VARIABLES = STAGE_IN=$(TOP_BUILD)/final.odb STAGE_SDC=$(TOP_FINAL_VIEWS)/views.sdc \
	VIEW_SPEF=$(TOP_BUILD)/final.spef VIEW_CELL=mel_top

$(TOP_FINAL_VIEWS)/views.key: $(TOP_BUILD)/final.odb $(TOP_FINAL_LIBS) FORCE
	$(call content_key,$< $(TOP_BUILD)/final.spef $(FLOW_COMMON)/views.tcl $(FLOW_COMMON)/kit.tcl $(TOP_SDC) \
		constraints/top_func.sdc $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_SLICE_FINAL)/mel_slice_$(corner).lib),\
		$(KIT_SLOW_LIBS) $(KIT_TYPICAL_LIBS) $(KIT_FAST_LIBS))

$(TOP_FINAL_VIEWS)/mel_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL_VIEWS)/mel_top_$(corner).lib) &: \
		$(TOP_FINAL_VIEWS)/views.key
	printf 'set port_drivers 0\nsource constraints/top_func.sdc\n' > $(TOP_FINAL_VIEWS)/views.sdc
	$(call layout,$(FLOW_COMMON)/views.tcl,$(TOP_FINAL_VIEWS)/ss.log,$(TOP_FINAL_VIEW_VARIABLES) VIEW_CORNER=ss \
		VIEW_LIBS='$(TOP_VIEW_LIBS_ss) $(TOP_SLICE_FINAL)/mel_slice_ss.lib' VIEW_LIB=$(TOP_FINAL_VIEWS)/mel_top_ss.lib \
		VIEW_LEF=$(TOP_FINAL_VIEWS)/mel_top.lef)
	$(call layout,$(FLOW_COMMON)/views.tcl,$(TOP_FINAL_VIEWS)/tt.log,$(TOP_FINAL_VIEW_VARIABLES) VIEW_CORNER=tt \
		VIEW_LIBS='$(TOP_VIEW_LIBS_tt) $(TOP_SLICE_FINAL)/mel_slice_tt.lib' VIEW_LIB=$(TOP_FINAL_VIEWS)/mel_top_tt.lib)
	$(call layout,$(FLOW_COMMON)/views.tcl,$(TOP_FINAL_VIEWS)/ff.log,$(TOP_FINAL_VIEW_VARIABLES) VIEW_CORNER=ff \
		VIEW_LIBS='$(TOP_VIEW_LIBS_ff) $(TOP_SLICE_FINAL)/mel_slice_ff.lib' VIEW_LIB=$(TOP_FINAL_VIEWS)/mel_top_ff.lib)

top-final-views: $(TOP_FINAL_VIEWS)/mel_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL_VIEWS)/mel_top_$(corner).lib)
