THREADS ?= 8
TOOLS_DIR ?= tools

SYNTH = THREADS=$(THREADS) gatesyn
PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim --threads $(THREADS)
EQUIV = eqcheck

# messages by which synthesis and layout tell of a constraint that names nothing in the design
SYNTH_UNMATCHED = \[SDC-002\].*nothing is named
PNR_UNMATCHED = \[WARNING STA-03[0-9]+\] .* not found

# $(call synthesize,top,rtl files,sdc,netlist,stages folder,reports folder,libraries,cells not to use)
# the libraries go in order, standard cells first and macros last, since the first sets the units
define synthesize
	@mkdir -p $(5) $(6)
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SDC_HELPERS)' \
	SYNTH_NETLIST='$(4)' SYNTH_STAGES='$(5)' SYNTH_REPORTS='$(6)' SYNTH_LIBS='$(7)' SYNTH_DONT_USE='$(8)' \
	$(SYNTH) $(TOOLS_DIR)/synth.tcl > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; false; }
	@! grep -E '$(SYNTH_UNMATCHED)' $(6)/synth.log
	@grep -E '\[FLOW-040\]' $(6)/synth.log
endef

# $(call layout,script,log,variables): one layout stage, whose files come in by the variables
define layout
	@mkdir -p $(dir $(2))
	$(3) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); false; }
	@! grep -E '$(PNR_UNMATCHED)' $(2)
endef

# $(call equivalence,top,rtl files,netlist,stages folder,folder,libraries,job template,port to leave out)
# the checker refuses inputs in its own folder and paths through links, so it runs in the real folder with
# its inputs one below; the port is taken off the reference and off a copy of the netlist, and cells
# without function (taps) off that copy too
# the job lets an x of the reference take any value, as the netlist may, so the findings that make such an
# x (reads past an end, undriven nets) are shown beside the verdict
define equivalence
	rm -rf $(5)/in && mkdir -p $(5)/in
	gatesyn ref --threads $(THREADS) --top $(1) $(addprefix --lib ,$(6)) --remove-port $(8) \
		-o $(5)/in/reference.v --findings $(5)/in/findings.txt $(2) > $(5)/reference.log 2>&1 \
		|| { tail -20 $(5)/reference.log; false; }
	sed -e '/^module $(1) (/,/);/{/^ *$(8),$$/d}' \
		-e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\{0,1\}$(8);/\1wire \2$(8);/' \
		-e '/^ *TAPCELL_[A-Za-z0-9_]* [^ ]* ();$$/d' $(3) > $(5)/in/netlist.v
	@! grep -E '^ *output .*\b$(8)\b' $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	sed -e "s|@TOP@|$(1)|g" -e "s|@THREADS@|$(THREADS)|g" \
		-e "s|@LIBRARIES@|$(foreach lib,$(6),'$(lib)',)|" -e "s|,\]|]|" $(7) > $(5)/job.yaml
	cd "$$(realpath $(5))" && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || { tail -5 equivalence.log; false; }
	@grep -E 'Verdict' $(5)/equivalence.log
	@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(5)/in/findings.txt || true
endef

# the equivalence log's line when the proof ran out of budget without an answer either way
EQUIV_NO_ANSWER = Verdict: INCONCLUSIVE
