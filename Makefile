# Melaleuca-TLP: make ci is the test command; make signoff rebuilds every level to GDS and signs it off

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
-include model/model.mk
include scripts/checks.mk

RTL = $(wildcard rtl/*.sv)
SIM_MODELS = $(wildcard tb/models/*.sv)
LEVELS = slice top

.PHONY: help lint check-model bench bench-slice bench-top early ci ci-slice-gate signoff signoff-levels own-checks top-signoff

help:
	@echo "make ci        checks of every landing (the test command)"
	@echo "make signoff   every level from RTL to GDS, then sign-off and the project's own checks"
	@echo "make model     protocol models (outside CI)"
	@echo "make lint      lint of the RTL"

# rtl
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module mel_top $(SIM_MODELS) $(RTL)

# reference model
check-model:
	python3 -m unittest discover -s model -p 'test_*.py'

# testbench, design and lock checks of each level, with mutants
bench: bench-slice bench-top

bench-slice bench-top: bench-%:
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/$*.bench

# constraints and taps of each level before routing
early: slice-early top-early

slice-early: $(SLICE_BUILD)/6_scan_stitch.odb
	signoff run signoff/slice.toml -j $(JOBS) --early $(SLICE_BUILD)/6_scan_stitch.def --out build/signoff/slice.early

# the slice's gate: the flow through the scan stitch must pass; a proof that ends with no answer is a miss that
# passes only while signoff/pending lists it, and a difference always fails
ci-slice-gate: $(SLICE_BUILD)/6_scan_stitch.odb
	@if $(MAKE) --no-print-directory ci-slice; then \
		true; \
	elif grep -q '$(EQUIV_NO_ANSWER)' $(SLICE_BUILD)/equivalence/equivalence.log 2>/dev/null \
		&& grep -q '^slice_equivalence ' signoff/pending; then \
		echo "slice equivalence: no answer within the budget; listed miss slice_equivalence in signoff/pending"; \
	else \
		false; \
	fi

ci: lint check-model bench ci-slice-gate early check-floorplan
	@echo "CI PASS"

# own checks of what the sign-off command does not measure, each with its spoiled twin that must fail
own-checks: scan-shift-slice scan-shift-top xcheck vt-share check-floorplan-placed flat-timing \
	scan-shift-slice-bad scan-shift-top-bad xcheck-bad vt-share-bad check-floorplan-bad flat-timing-bad flat-timing-skew-bad top-ir top-ir-bad check-power-sources-bad \
	prove-sender-bound prove-sender-bound-bad

# the top's run reads the slice's verdict, so the slice's run comes first
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def slice-views check-power-sources | slice-signoff
	signoff run signoff/top.toml

# the hand-off's constraints are checked once the hand-off is written, so these stay last
# The top takes the slice's final views once they exist, and its provisional views from the placed slice
# before; make decides that when it reads this file, so the slice's views are made by a make of their own first,
# and the top is never built on the provisional views in this run
signoff:
	$(MAKE) slice-views
	$(MAKE) signoff-levels

signoff-levels: slice-signoff top-signoff own-checks handoff handoff-sdc-check handoff-sdc-check-bad

# the README's picture: the routed top
doc/layout.png: $(TOP_BUILD)/final.def scripts/picture.tcl
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TOP_SLICE_LEF)" \
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash scripts/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# the routed top's standard cells, coloured by group
runs/top_cell_groups.png: $(TOP_BUILD)/final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py cells --def $(TOP_BUILD)/final.def --lef $(KIT_CELL_LEFS) $(TOP_FINAL_LEF) --out $@

# the hold cells behind each slice output of the routed top, as a count of outputs by number of cells
hold-cells: $(TOP_BUILD)/final.def
	python3 scripts/hold_cells_per_pin.py --def $(TOP_BUILD)/final.def --lef $(TOP_FINAL_LEF)

# hand-off views of both levels from the last routed databases, each file named after its design and corner
HANDOFF ?= build/handoff
HANDOFF_RUN ?= local
HANDOFF_LOGS = $(HANDOFF)_logs
HANDOFF_DESIGNS = mel_slice mel_top
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(foreach design,$(HANDOFF_DESIGNS),$(design).gds $(design).lef $(design).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(design)_$(corner).lib $(design)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),sdc/$(design)_$(mode).sdc))

# parasitics: the sign-off's own extraction of each level and corner, which must be of the handed-off layout
HANDOFF_SIGNOFF_mel_slice = build/signoff/slice
HANDOFF_SIGNOFF_mel_top = build/signoff/top
HANDOFF_LAYOUT_mel_slice = $(SLICE_BUILD)/final.def
HANDOFF_LAYOUT_mel_top = $(TOP_BUILD)/final.def
HANDOFF_SIGNOFF_CORNER_ss = SS
HANDOFF_SIGNOFF_CORNER_tt = TT
HANDOFF_SIGNOFF_CORNER_ff = FF

# $(call handoff_spef,design,corner): a shell command that copies one extraction, or says which is missing
handoff_spef_source = $(HANDOFF_SIGNOFF_$(1))/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(2)).spef
handoff_spef = { [ -s $(handoff_spef_source) ] || { echo "handoff: no extraction $(handoff_spef_source);\
	run the sign-off of $(1) before the hand-off"; false; }; } && cp $(handoff_spef_source) $(HANDOFF)/$(1)_$(2).spef

# constraints: each mode's sources resolved on the final database, with budgets as numbers and reference pins
HANDOFF_DATABASE_mel_slice = $(SLICE_BUILD)/final.odb
HANDOFF_DATABASE_mel_top = $(TOP_BUILD)/final.odb
HANDOFF_CONSTRAINTS_mel_slice = slice
HANDOFF_CONSTRAINTS_mel_top = top
HANDOFF_KIT_LIBS_ss = $(KIT_SLOW_LIBS)
HANDOFF_KIT_LIBS_tt = $(KIT_TYPICAL_LIBS)
HANDOFF_KIT_LIBS_ff = $(KIT_FAST_LIBS)
handoff_libs = $(HANDOFF_KIT_LIBS_$(2)) $(if $(filter mel_top,$(1)),$(HANDOFF)/mel_slice_$(2).lib)

# $(call handoff_sdc,design,mode): one session with every corner's libraries and the handed-off parasitics
handoff_sdc = $(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log,STAGE_IN=$(HANDOFF_DATABASE_$(1)) \
	STAGE_SDC=constraints/$(HANDOFF_CONSTRAINTS_$(1))_$(2).sdc SDC_OUT=$(HANDOFF)/sdc/$(1)_$(2).sdc \
	SDC_WRITTEN=$(HANDOFF_LOGS)/$(1)_$(2).sdc SDC_CORNERS='$(HANDOFF_CORNERS)' \
	$(foreach corner,$(HANDOFF_CORNERS),SDC_LIBS_$(corner)='$(call handoff_libs,$(1),$(corner))' \
	SDC_SPEF_$(corner)=$(HANDOFF)/$(1)_$(corner).spef))

.PHONY: handoff hold-cells
handoff: top-gds slice-gds slice-views top-final-views
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF)/sdc $(HANDOFF_LOGS)
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/mel_top.gds
	cp $(SLICE_BUILD)/final.gds $(HANDOFF)/mel_slice.gds
	cp $(TOP_FINAL_VIEWS)/mel_top.lef $(SLICE_VIEWS)/mel_slice.lef $(HANDOFF)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL_VIEWS)/mel_top_$(corner).lib $(SLICE_VIEWS)/mel_slice_$(corner).lib) $(HANDOFF)/
	cp $(TOP_BUILD)/final.v $(HANDOFF)/mel_top.v
	cp $(SLICE_BUILD)/final.v $(HANDOFF)/mel_slice.v
	$(foreach design,$(HANDOFF_DESIGNS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(design),$(corner)) && )) true
	$(call handoff_sdc,mel_slice,func)
	$(call handoff_sdc,mel_slice,shift)
	$(call handoff_sdc,mel_top,func)
	$(call handoff_sdc,mel_top,shift)
	python3 scripts/manifest.py --folder $(HANDOFF) --run '$(HANDOFF_RUN)' --expect $(HANDOFF_VIEWS) \
		$(foreach design,$(HANDOFF_DESIGNS),--extraction $(design):$(HANDOFF_SIGNOFF_$(design)):$(HANDOFF_LAYOUT_$(design)))

# the slice's pin plan as the floorplan stage writes it, committed for chip integration
doc/slice_pins.tsv: $(SLICE_BUILD)/2_floorplan.odb
	{ echo "# slice pin plan, generated by flow/slice/floorplan.tcl through make doc/slice_pins.tsv; do not edit"; \
		cat $(SLICE_REPORTS)/pins.tsv; } > $@
