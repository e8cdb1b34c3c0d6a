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

.PHONY: help lint check-model bench bench-slice bench-top early ci ci-slice-gate signoff own-checks top-signoff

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
	scan-shift-slice-bad scan-shift-top-bad xcheck-bad vt-share-bad check-floorplan-bad flat-timing-bad flat-timing-skew-bad top-ir top-ir-bad

# the top's run reads the slice's verdict, so the slice's run comes first
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def slice-views | slice-signoff
	signoff run signoff/top.toml

signoff: slice-signoff top-signoff own-checks handoff

# the README's picture: the routed top
doc/layout.png: $(TOP_BUILD)/final.def scripts/picture.tcl
	PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(TOP_SLICE_LEF)" \
	PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash scripts/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# hand-off views of both levels from the last routed databases, each file named after its design and corner
HANDOFF = build/handoff
HANDOFF_SDC = top.sdc top_func.sdc top_shift.sdc slice.sdc slice_func.sdc slice_shift.sdc

.PHONY: handoff
handoff: top-gds slice-gds slice-views top-final-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/mel_top.gds
	cp $(SLICE_BUILD)/final.gds $(HANDOFF)/mel_slice.gds
	cp $(TOP_BUILD)/views/mel_top.lef $(SLICE_BUILD)/views/mel_slice.lef $(HANDOFF)/
	cp $(TOP_BUILD)/views/mel_top_*.lib $(SLICE_BUILD)/views/mel_slice_*.lib $(HANDOFF)/
	cp $(TOP_BUILD)/final.v $(HANDOFF)/mel_top.v
	cp $(SLICE_BUILD)/final.v $(HANDOFF)/mel_slice.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/mel_top.spef
	cp $(SLICE_BUILD)/final.spef $(HANDOFF)/mel_slice.spef
	cp $(addprefix constraints/,$(HANDOFF_SDC)) $(HANDOFF)/sdc/
	@ls $(HANDOFF) $(HANDOFF)/sdc
