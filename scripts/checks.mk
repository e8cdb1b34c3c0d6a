SLICE_BUILD ?= build/slice
TOP_BUILD ?= build/top
TOOLS_DIR ?= tools
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_BUILD ?= build/checks

include $(TOOLS_DIR)/checks.mk

.PHONY: scan-shift-slice scan-shift-top xcheck vt-share scan-shift-slice-bad scan-shift-top-bad xcheck-bad vt-share-bad

# $(call timed,command,log,pattern): runs a check, then prints the lines of its log that match and its run time,
# and ends with the check's status
define timed
	@start=$$(date +%s); { $(1); }; status=$$?; grep -h -E '$(3)' $(2); \
	echo "$@: $$(( $$(date +%s) - start )) s"; exit $$status
endef

# $(call must_fail,command,log,pattern,expected): passes only when the check fails, its log shows the expected
# failure, and every line of it that matches the pattern is that failure
define must_fail
	@if { $(1); }; then echo "$@: the check passed a spoiled input"; false; fi
	@grep -h -E '$(3)' $(2)
	@grep -q -E '$(4)' $(2) || { echo "$@: the check failed, but not on the spoiled part"; false; }
	@! grep -E '$(3)' $(2) | grep -v -E '$(4)' || { echo "$@: the check failed on more than the spoiled part"; false; }
	@echo "$@: the check failed on the spoiled input, as it must"
endef

# scan shift
# the kit's cell models (dff.v repeats flops of the sequential file) and the project's model of the way SRAM
CHECK_CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)) tb/models/fakeregfile_64x64.sv
SCAN_SHIFT_RESULT = scan shift: (PASS|FAIL)
SCAN_SHIFT_FAILURE = scan shift: chain on
SCAN_SHIFT_SLICE_REPORT = $(SLICE_BUILD)/reports/scan_chains.tsv
SCAN_SHIFT_TOP_REPORT = $(TOP_BUILD)/reports/scan_chains.tsv
SCAN_SHIFT_SLICES = 0,8,16,24

# $(call scan_shift,folder,design netlist,arguments for the setup): a shell command, 0 when every chain shifts
scan_shift = mkdir -p $(1) && python3 scripts/scan_shift/prepare.py --netlist $(2) $(3) --out $(1) && \
	$(call simulation,scan_shift_tb,$(CHECK_CELL_MODELS) $(addprefix $(1)/,netlist.v scan_shift_setup.sv \
	scan_shift_dut.sv) scripts/scan_shift/scan_shift_tb.sv,$(1)/simulation.log,$(SIM_NETLIST))

SCAN_SHIFT_SLICE_SETUP = --chains $(SCAN_SHIFT_SLICE_REPORT)
# the top with the slice's netlist linked in, so that its ports 0 to 31 reach through the slices' chains
SCAN_SHIFT_TOP_SETUP = --netlist $(SLICE_BUILD)/6_scan_stitch.v --clocks clk,ring_clk \
	--chains $(SCAN_SHIFT_TOP_REPORT) --chains $(SCAN_SHIFT_SLICE_REPORT)@$(SCAN_SHIFT_SLICES)

scan-shift-slice: $(SLICE_BUILD)/6_scan_stitch.odb
	$(call timed,$(call scan_shift,$(CHECKS_BUILD)/scan_shift_slice,$(SLICE_BUILD)/6_scan_stitch.v,\
		$(SCAN_SHIFT_SLICE_SETUP)),$(CHECKS_BUILD)/scan_shift_slice/simulation.log,$(SCAN_SHIFT_RESULT)|$(SCAN_SHIFT_FAILURE))

scan-shift-top: $(TOP_BUILD)/6_scan_stitch.odb $(SLICE_BUILD)/6_scan_stitch.odb
	$(call timed,$(call scan_shift,$(CHECKS_BUILD)/scan_shift_top,$(TOP_BUILD)/6_scan_stitch.v,\
		$(SCAN_SHIFT_TOP_SETUP)),$(CHECKS_BUILD)/scan_shift_top/simulation.log,$(SCAN_SHIFT_RESULT)|$(SCAN_SHIFT_FAILURE))

# the same on copies with one link cut: the slice's chain 5 and the top's core chain 33
SCAN_CUT_SLICE = 5 700
SCAN_CUT_TOP = 33 1200

scan-shift-slice-bad: $(SLICE_BUILD)/6_scan_stitch.odb
	@mkdir -p $(CHECKS_BUILD)/scan_shift_slice_bad
	python3 tests/cases/scan_link_cut.py $(SLICE_BUILD)/6_scan_stitch.v $(SCAN_SHIFT_SLICE_REPORT) $(SCAN_CUT_SLICE) \
		$(CHECKS_BUILD)/scan_shift_slice_bad/cut.v
	$(call must_fail,$(call scan_shift,$(CHECKS_BUILD)/scan_shift_slice_bad,$(CHECKS_BUILD)/scan_shift_slice_bad/cut.v,\
		$(SCAN_SHIFT_SLICE_SETUP)),$(CHECKS_BUILD)/scan_shift_slice_bad/simulation.log,$(SCAN_SHIFT_FAILURE),\
		chain on scan_out\[$(firstword $(SCAN_CUT_SLICE))\])

scan-shift-top-bad: $(TOP_BUILD)/6_scan_stitch.odb $(SLICE_BUILD)/6_scan_stitch.odb
	@mkdir -p $(CHECKS_BUILD)/scan_shift_top_bad
	python3 tests/cases/scan_link_cut.py $(TOP_BUILD)/6_scan_stitch.v $(SCAN_SHIFT_TOP_REPORT) $(SCAN_CUT_TOP) \
		$(CHECKS_BUILD)/scan_shift_top_bad/cut.v
	$(call must_fail,$(call scan_shift,$(CHECKS_BUILD)/scan_shift_top_bad,$(CHECKS_BUILD)/scan_shift_top_bad/cut.v,\
		$(SCAN_SHIFT_TOP_SETUP)),$(CHECKS_BUILD)/scan_shift_top_bad/simulation.log,$(SCAN_SHIFT_FAILURE),\
		chain on scan_out\[$(firstword $(SCAN_CUT_TOP))\])

# four-state run of the rtl from power-up
XCHECK_SOURCES = $(wildcard tb/models/*.sv) $(wildcard rtl/*.sv) scripts/xcheck/xcheck_tb.sv
# the rtl's assertions fire before reset in four states, so they stay out of this run
XCHECK_OPTIONS = $(SIM_RTL)
XCHECK_LINES = xcheck:

xcheck:
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call timed,$(call simulation,xcheck_tb,$(XCHECK_SOURCES),$(CHECKS_BUILD)/xcheck/simulation.log,$(XCHECK_OPTIONS)),\
		$(CHECKS_BUILD)/xcheck/simulation.log,$(XCHECK_LINES))

xcheck-bad:
	@mkdir -p $(CHECKS_BUILD)/xcheck_bad
	$(call must_fail,$(call simulation,xcheck_tb,$(XCHECK_SOURCES) tests/cases/xcheck_unknown_enable.sv,\
		$(CHECKS_BUILD)/xcheck_bad/simulation.log,$(XCHECK_OPTIONS)),$(CHECKS_BUILD)/xcheck_bad/simulation.log,\
		xcheck: [a-z0-9_]+ is,xcheck: dl_rx_enable is unknown)

# half-flit part of the sender's arrival bound, proved on the rtl of one slice's transmit side and the arbiter
.PHONY: prove-sender-bound prove-sender-bound-bad

SENDER_BOUND_BUILD = $(CHECKS_BUILD)/sender_bound
SENDER_BOUND_JOB = formal/sender_bound/sender_bound.sby
SENDER_BOUND_RESULT = Proved output|returned|failed assertion|DONE \(
SENDER_BOUND_FAILURE = failed assertion|counterexample trace|DONE \(
SENDER_BOUND_REFUTED = failed assertion harness\.|counterexample trace: .*/trace\.vcd|DONE \(FAIL

# $(call sender_bound,task): a shell command, 0 only when the task ends in PASS
sender_bound = mkdir -p $(SENDER_BOUND_BUILD) && sby -f -j 1 -d $(SENDER_BOUND_BUILD)/$(1) $(SENDER_BOUND_JOB) $(1) \
	> $(SENDER_BOUND_BUILD)/$(1).log 2>&1 && grep -q 'DONE (PASS, rc=0)' $(SENDER_BOUND_BUILD)/$(1).log

prove-sender-bound:
	$(call timed,$(call sender_bound,limit6),$(SENDER_BOUND_BUILD)/limit6.log,$(SENDER_BOUND_RESULT))

# the same bound at 5, which a stall that fills the output register and the three landing entries breaks; a
# search to 40 cycles must end on the bound's assertion with a trace
prove-sender-bound-bad:
	$(call must_fail,$(call sender_bound,limit5),$(SENDER_BOUND_BUILD)/limit5.log,$(SENDER_BOUND_FAILURE),$(SENDER_BOUND_REFUTED))
	@test -s $(SENDER_BOUND_BUILD)/limit5/engine_0/trace.vcd || { echo "$@: no counterexample trace"; false; }

# the mutants that survive the sign-off's bench, each proved to match the rtl on a miter of the smallest module
# that holds it
.PHONY: prove-survivors prove-survivors-bad prove-survivor-store prove-survivor-decode prove-survivor-pack \
	prove-survivor-store-bad prove-survivor-decode-bad prove-survivor-pack-bad

SURVIVORS_BUILD = $(CHECKS_BUILD)/survivors
SURVIVORS_JOB = formal/survivors/survivors.sby
# the job's file lists name this folder
SURVIVORS_MUTANTS = build/checks/survivors/mutants
SURVIVORS_RESULT = returned|successful proof|failed assertion|DONE \(
SURVIVORS_FAILURE = failed assertion|counterexample trace|DONE \(
SURVIVORS_REFUTED = failed assertion [a-z_]+_miter\.|counterexample trace: .*/trace\.vcd|DONE \(FAIL

# each mutated copy is made from the rtl by its sed script, which renames the module; every substitution
# in the script must change one line
$(SURVIVORS_MUTANTS)/mel_%_mutant.sv: rtl/mel_%.sv formal/survivors/%.sed
	@mkdir -p $(@D)
	sed -f formal/survivors/$*.sed $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq $$(grep -c '^ *s/' formal/survivors/$*.sed) \
		|| { echo "$@: the rtl no longer matches formal/survivors/$*.sed"; rm -f $@; false; }

SURVIVORS_COPIES = $(addprefix $(SURVIVORS_MUTANTS)/mel_,$(addsuffix _mutant.sv,rx_store rx_decode tx_pack))

# $(call survivors,task): a shell command, 0 only when the task ends in PASS
survivors = mkdir -p $(SURVIVORS_BUILD) && sby -f -j 1 -d $(SURVIVORS_BUILD)/$(1) $(SURVIVORS_JOB) $(1) \
	> $(SURVIVORS_BUILD)/$(1).log 2>&1 && grep -q 'DONE (PASS, rc=0)' $(SURVIVORS_BUILD)/$(1).log

prove-survivors: prove-survivor-store prove-survivor-decode prove-survivor-pack

prove-survivors-bad: prove-survivor-store-bad prove-survivor-decode-bad prove-survivor-pack-bad

# slice mutant 97, u_rx_decode.way_exists stuck at 1
prove-survivor-decode: $(SURVIVORS_COPIES)
	$(call timed,$(call survivors,decode),$(SURVIVORS_BUILD)/decode.log,$(SURVIVORS_RESULT))

# top mutant 5, bit 1 of u_rx_store.record_read inverted, proved on a store of 6 entries
prove-survivor-store: $(SURVIVORS_COPIES)
	$(call timed,$(call survivors,store),$(SURVIVORS_BUILD)/store.log,$(SURVIVORS_RESULT))

# top mutant 108, the reset dropped from u_tx_pack.sp_tx_valid
prove-survivor-pack: $(SURVIVORS_COPIES)
	$(call timed,$(call survivors,pack),$(SURVIVORS_BUILD)/pack.log,$(SURVIVORS_RESULT))

# the same miters without the rule that hides each mutant: the decoder's header compared while its valid is
# low, verdicts at any distance from their flit ends, and resets after power-up of any length; a search must
# end on a miter assertion with a trace
prove-survivor-decode-bad: $(SURVIVORS_COPIES)
	$(call must_fail,$(call survivors,decode_spoiled),$(SURVIVORS_BUILD)/decode_spoiled.log,$(SURVIVORS_FAILURE),\
		$(SURVIVORS_REFUTED))
	@test -s $(SURVIVORS_BUILD)/decode_spoiled/engine_0/trace.vcd || { echo "$@: no counterexample trace"; false; }

prove-survivor-store-bad: $(SURVIVORS_COPIES)
	$(call must_fail,$(call survivors,store_spoiled),$(SURVIVORS_BUILD)/store_spoiled.log,$(SURVIVORS_FAILURE),\
		$(SURVIVORS_REFUTED))
	@test -s $(SURVIVORS_BUILD)/store_spoiled/engine_0/trace.vcd || { echo "$@: no counterexample trace"; false; }

prove-survivor-pack-bad: $(SURVIVORS_COPIES)
	$(call must_fail,$(call survivors,pack_spoiled),$(SURVIVORS_BUILD)/pack_spoiled.log,$(SURVIVORS_FAILURE),\
		$(SURVIVORS_REFUTED))
	@test -s $(SURVIVORS_BUILD)/pack_spoiled/engine_0/trace.vcd || { echo "$@: no counterexample trace"; false; }

# slvt share, from the newer of each level's final and placed DEF
VT_SHARE_LIMIT = 25
vt_share_defs = $(wildcard $(1)/final.def $(1)/7_place.def)
vt_share_def = $(if $(call vt_share_defs,$(1)),$(firstword $(shell ls -t $(call vt_share_defs,$(1)))),$(1)/7_place.def)

vt-share: $(SLICE_BUILD)/7_place.odb $(TOP_BUILD)/7_place.odb
	@mkdir -p $(CHECKS_BUILD)
	$(call timed,python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --report $(CHECKS_BUILD)/vt_share.tsv \
		--level slice $(call vt_share_def,$(SLICE_BUILD)) --level top $(call vt_share_def,$(TOP_BUILD)) \
		> $(CHECKS_BUILD)/vt_share.log 2>&1,$(CHECKS_BUILD)/vt_share.log,.)

vt-share-bad:
	@mkdir -p $(CHECKS_BUILD)
	$(call must_fail,python3 scripts/vt_share.py --limit $(VT_SHARE_LIMIT) --level spoiled tests/cases/vt_share_bad.v \
		> $(CHECKS_BUILD)/vt_share_bad.log 2>&1,$(CHECKS_BUILD)/vt_share_bad.log,PASS|FAIL,^spoiled.*FAIL|FAIL at 1 of 1)

# flat timing across both levels
# the top's and the slice's final netlists, the slice's under each of its four placements, one mode and corner
# a session; each level's parasitics come from its sign-off run where those are newer than its final
# database, else from an extraction here. The slice's port budgets are held at every placement, and its port
# registers near the mean clock arrival
.PHONY: flat-timing flat-timing-bad flat-timing-skew-bad

FLAT_BUILD = $(CHECKS_BUILD)/flat_timing
FLAT_SIGNOFF_TOP ?= build/signoff/top
FLAT_SIGNOFF_SLICE ?= build/signoff/slice
FLAT_SESSIONS = func_ss func_ff shift_ss shift_ff
FLAT_LIBS_ss = $(KIT_SLOW_LIBS)
FLAT_LIBS_ff = $(KIT_FAST_LIBS)
FLAT_SIGNOFF_CORNER_ss = SS
FLAT_SIGNOFF_CORNER_ff = FF
FLAT_RESULT = flat timing [a-z]+ [a-z]+: (setup|hold|mean|budgets of|skew of|clock pins|PASS|FAIL)
FLAT_VARIABLES = FLAT_TOP=mel_top FLAT_SLICE=mel_slice FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v \
	FLAT_SLICE_NETLIST=$(SLICE_BUILD)/final.v FLAT_BUDGETS=signoff/slice.toml

$(FLAT_BUILD)/top.spef: $(TOP_BUILD)/final.odb
	$(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/top_spef.log,FLAT_EXTRACT=$< \
		FLAT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLAT_SPEF=$@)

$(FLAT_BUILD)/slice.spef: $(SLICE_BUILD)/final.odb
	$(call layout,scripts/flat_timing.tcl,$(FLAT_BUILD)/slice_spef.log,FLAT_EXTRACT=$< \
		FLAT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FLAT_SPEF=$@)

# $(call flat_spef,level,final database,sign-off folder,corner): a shell command that sets the level's SPEF
flat_spef = $(1)_spef=$(3)/parasitics/$(FLAT_SIGNOFF_CORNER_$(4)).spef; \
	[ "$$$(1)_spef" -nt $(2) ] || $(1)_spef=$(FLAT_BUILD)/$(1).spef

# $(call flat_session,mode,corner,folder,more variables): a shell command for one session, 0 when it passes
flat_session = $(call flat_spef,top,$(TOP_BUILD)/final.odb,$(FLAT_SIGNOFF_TOP),$(2)); \
	$(call flat_spef,slice,$(SLICE_BUILD)/final.odb,$(FLAT_SIGNOFF_SLICE),$(2)); \
	$(FLAT_VARIABLES) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_SDC=constraints/top_$(1).sdc \
	FLAT_TOP_SPEF=$$top_spef FLAT_SLICE_SPEF=$$slice_spef FLAT_SUMMARY=$(3)/$(1)_$(2).tsv FLAT_PATHS=$(3)/$(1)_$(2) \
	FLAT_BUDGET_TABLE=$(3)/budgets_$(1)_$(2).tsv FLAT_SKEW_TABLE=$(3)/skew_$(1)_$(2).tsv $(4) $(PNR) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# $(call flat_timing,folder,sessions,more variables): every session, then their logs in one; 0 when all pass
flat_timing = mkdir -p $(1) && status=0 && \
	{ $(foreach session,$(2),$(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(1),$(3)) || status=1;) } ; \
	cat $(foreach session,$(2),$(1)/$(session).log) > $(1)/flat_timing.log; test $$status -eq 0

FLAT_INPUTS = $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.odb $(FLAT_BUILD)/top.spef $(FLAT_BUILD)/slice.spef

flat-timing: $(FLAT_INPUTS)
	$(call timed,$(call flat_timing,$(FLAT_BUILD),$(FLAT_SESSIONS),),$(FLAT_BUILD)/flat_timing.log,$(FLAT_RESULT))

# the same at SS in functional mode, with 350 ps more on the top's wire into u_slice2/sp_rx_valid
# (tests/cases/flat_timing_bad.tcl): only that placement's pin may miss its budget there
flat-timing-bad: $(FLAT_INPUTS)
	$(call must_fail,$(call flat_timing,$(FLAT_BUILD)/bad,func_ss,FLAT_EDIT=tests/cases/flat_timing_bad.tcl),\
		$(FLAT_BUILD)/bad/flat_timing.log,budget of u_slice[0-9]/sp_rx_valid ,u_slice2/sp_rx_valid )

# the same at SS in functional mode, with 30 ps on the top's clock wire into u_slice0, under 1 ps as routed
# (tests/cases/flat_timing_skew_bad.tcl): only that placement may leave the skew limit late, and only its pin
# may spread the four clock pins. The detour also raises the mean arrival by about a quarter of itself, so
# another placement may leave the limit early, by a negative offset
FLAT_SKEW_FAILURE = skew of u_slice[0-9]: .*FAIL|clock pins .*FAIL
FLAT_SKEW_SPOILED = skew of u_slice0:|u_slice0 farthest|skew of u_slice[1-3]: .* -[0-9.]+ ps off the mean arrival
flat-timing-skew-bad: $(FLAT_INPUTS)
	$(call must_fail,$(call flat_timing,$(FLAT_BUILD)/skew_bad,func_ss,FLAT_EDIT=tests/cases/flat_timing_skew_bad.tcl),\
		$(FLAT_BUILD)/skew_bad/flat_timing.log,$(FLAT_SKEW_FAILURE),$(FLAT_SKEW_SPOILED))

# static ir drop of the top's own grid, from the bumps to the slices' supply pins and the top's cells, at the power
# that the sign-off counts: each slice at its own run's power, the top's cells at their power on the workload.
# The router's analysis draws each slice's current over the whole length of its supply straps, where the sign-off
# sinks it at the middle of each strap
.PHONY: top-ir top-ir-bad

TOP_IR_BUILD = $(CHECKS_BUILD)/top_ir
TOP_IR_SUPPLY = 0.7
TOP_IR_LIMIT_PCT = 2
TOP_IR_POWER = build/signoff/top/power/instances.tsv
TOP_IR_RESULT = ^(top ir|Error)
TOP_IR_FAILURE = top ir V[DS]+: worst drop .*FAIL
TOP_IR_VARIABLES = IR_DB=$(TOP_BUILD)/final.odb IR_LIBS='$(KIT_TYPICAL_LIBS) $(TOP_SLICE_FINAL)/mel_slice_tt.lib' IR_SOURCES=$(TOP_BUILD)/reports/power_sources.toml \
	IR_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl IR_RULES=$(PLATFORM_DIR)/rcx_patterns.rules IR_RULE_LAYERS='M8 M9' \
	IR_SLICE=mel_slice IR_SLICE_LEF=$(TOP_FINAL_LEF) IR_SLICE_REPORT=build/signoff/slice/report.json \
	IR_TOP_INSTANCES=$(TOP_IR_POWER) IR_SUPPLY=$(TOP_IR_SUPPLY) IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT)

# $(call top_ir,folder,more variables): a shell command, 0 when both rails pass
top_ir = mkdir -p $(1) && $(TOP_IR_VARIABLES) IR_FOLDER=$(1) IR_TABLE=$(1)/top_ir.tsv $(2) \
	$(PNR) scripts/top_ir.tcl > $(1)/top_ir.log 2>&1

top-ir: $(TOP_BUILD)/final.odb
	$(call timed,$(call top_ir,$(TOP_IR_BUILD),),$(TOP_IR_BUILD)/top_ir.log,$(TOP_IR_RESULT))

# the same with the VDD bumps cut down to the first feed point (tests/cases/top_ir_one_source.tcl): only VDD
# may fail
top-ir-bad: $(TOP_BUILD)/final.odb
	$(call must_fail,$(call top_ir,$(TOP_IR_BUILD)/bad,IR_EDIT=tests/cases/top_ir_one_source.tcl),\
		$(TOP_IR_BUILD)/bad/top_ir.log,$(TOP_IR_FAILURE),top ir VDD: worst drop)

# the sign-off configuration's feed points against the grid stage's report, so that no run judges a stale bump
# array; the spoiled twin drops one VDD point from a copy of the configuration
.PHONY: check-power-sources check-power-sources-bad

POWER_SOURCES_BUILD = $(CHECKS_BUILD)/power_sources
POWER_SOURCES_RESULT = ^power sources
POWER_SOURCES_FAILURE = is in the grid report but not in
power_sources = mkdir -p $(POWER_SOURCES_BUILD) && python3 scripts/power_sources.py --config $(1) \
	--report $(TOP_BUILD)/reports/power_sources.toml > $(2) 2>&1

check-power-sources: $(TOP_BUILD)/4_grid.odb
	$(call timed,$(call power_sources,signoff/top.toml,$(POWER_SOURCES_BUILD)/check.log),\
		$(POWER_SOURCES_BUILD)/check.log,$(POWER_SOURCES_RESULT))

check-power-sources-bad: $(TOP_BUILD)/4_grid.odb
	@mkdir -p $(POWER_SOURCES_BUILD)
	sed -E '0,/\["M9", [0-9.]+, [0-9.]+\], /s///' signoff/top.toml > $(POWER_SOURCES_BUILD)/top_bad.toml
	$(call must_fail,$(call power_sources,$(POWER_SOURCES_BUILD)/top_bad.toml,$(POWER_SOURCES_BUILD)/bad.log),\
		$(POWER_SOURCES_BUILD)/bad.log,$(POWER_SOURCES_FAILURE)|FAIL,$(POWER_SOURCES_FAILURE)|FAIL)

# hand-off constraints, each file read alone at every corner in a plain timer with the hand-off netlist and
# Liberty, none of the flow's or the sign-off's procedures and no Tcl of its own
.PHONY: handoff-sdc-check handoff-sdc-check-bad

HANDOFF_CHECK_BUILD = $(CHECKS_BUILD)/handoff_sdc
HANDOFF_CHECK = sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl
HANDOFF_CHECK_FILES = mel_slice_func mel_slice_shift mel_top_func mel_top_shift
HANDOFF_CHECK_CORNERS = ss tt ff
HANDOFF_CHECK_LIBS_ss = $(KIT_SLOW_LIBS)
HANDOFF_CHECK_LIBS_tt = $(KIT_TYPICAL_LIBS)
HANDOFF_CHECK_LIBS_ff = $(KIT_FAST_LIBS)
HANDOFF_CHECK_RESULT = ^handoff sdc [^:]+: (PASS|FAIL|note)
HANDOFF_CHECK_FAULT = ^handoff sdc [^:]+: (line|read_sdc|check_setup)
handoff_check_design = $(firstword $(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))

# $(call handoff_check_session,file,corner,sdc,folder): a shell command, 0 when the file reads cleanly there
handoff_check_session = CHECK_NAME='$(1) $(2)' CHECK_SDC=$(3) CHECK_DESIGN=$(call handoff_check_design,$(1)) \
	CHECK_NETLIST=$(HANDOFF)/$(call handoff_check_design,$(1)).v CHECK_LIBS='$(HANDOFF_CHECK_LIBS_$(2)) \
	$(if $(filter mel_top_%,$(1)),$(HANDOFF)/mel_slice_$(2).lib)' $(HANDOFF_CHECK) > $(4)/$(1)_$(2).log 2>&1

# $(call handoff_check,folder,files,sdc folder): every file at every corner, then their logs in one
handoff_check = mkdir -p $(1) && status=0 && \
	{ $(foreach file,$(2),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
		$(call handoff_check_session,$(file),$(corner),$(3)/$(file).sdc,$(1)) || status=1;)) } ; \
	cat $(foreach file,$(2),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(1)/$(file)_$(corner).log)) > $(1)/handoff_sdc.log; \
	test $$status -eq 0

handoff-sdc-check:
	$(call timed,$(call handoff_check,$(HANDOFF_CHECK_BUILD),$(HANDOFF_CHECK_FILES),$(HANDOFF)/sdc),\
		$(HANDOFF_CHECK_BUILD)/handoff_sdc.log,$(HANDOFF_CHECK_RESULT)|$(HANDOFF_CHECK_FAULT))

# the same on a copy of the slice's functional constraints with one more line, a budget that still calls the
# sign-off's helper for its clock arrival: only that line may fail
HANDOFF_CHECK_SPOIL = set_input_delay -max 450 {*}[at_mean_arrival clk] [get_ports {sp_tx_credit}]

handoff-sdc-check-bad:
	@mkdir -p $(HANDOFF_CHECK_BUILD)/bad
	{ cat $(HANDOFF)/sdc/mel_slice_func.sdc && echo '$(HANDOFF_CHECK_SPOIL)'; } > $(HANDOFF_CHECK_BUILD)/bad/mel_slice_func.sdc
	$(call must_fail,$(call handoff_check,$(HANDOFF_CHECK_BUILD)/bad,mel_slice_func,$(HANDOFF_CHECK_BUILD)/bad),\
		$(HANDOFF_CHECK_BUILD)/bad/handoff_sdc.log,$(HANDOFF_CHECK_FAULT),at_mean_arrival)
