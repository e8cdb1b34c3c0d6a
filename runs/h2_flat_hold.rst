Run h2: flat hold at FF into the slices, and the slice's cell count
===================================================================

Run h2 traces the one flat-timing figure under its target after run h1, hold at FF with the 6 ps that the
specification (section Clocking) keeps for the flat view (pending row ``flat_hold_ff``), and makes three more
attempts on the slice's cell count against the plan's ceiling of 48,000 (pending row ``slice_cells``). Each
trial is a layout in a working tree on a copy of run rel8's build: ``make top-gds`` from the stage that
changed, then ``make flat-timing``, and for the last one ``signoff run signoff/top.toml --only slack``.

Flat hold at FF: cause
----------------------

Run rel8's top (the layout of trial h1k) reads its least hold at FF on three scan inputs into ``u_slice3``,
the slice farthest from the clock port, and on nothing else under 7.9 ps:

.. table:: Least hold at FF on rel8's layout

   ============================================= ========= ===============================================
   reading                                       hold (ps) where
   ============================================= ========= ===============================================
   sign-off, ``timing`` of the top               +4.9      ``scan_in[25]`` to ``u_slice3/scan_in[1]``;
                                                           ``scan_in[24]``, ``[26]`` +5.0, +5.1
   flat timing as committed before this run,     +5.1      ``scan_in[26]`` to the first scan register of
   the top's own extraction                                chain 26 inside ``u_slice3``
   flat timing with the fix below, the           +4.7      the same; +5.8 and +5.9 on chains 25 and 24
   sign-off's extraction at both levels
   the flow's final report                       +8.5      the least of the flow's own checks at FF; the
                                                           scan inputs' check read +11.3
   ============================================= ========= ===============================================

Three causes add up on these paths.

1. The flow never timed the slice's own hold at its scan inputs. The flow constraints give every slice
   input pin its port budget as an output delay, and an output delay at a macro's input pin replaces the
   timing view's checks at that pin: the layout tool says so for each pin at every stage. Hold repair at the
   slice inputs therefore met the budget (+11.3 ps at ``u_slice3/scan_in[1]``) and never saw the view, which
   asks more at the scan inputs than anywhere else, since a scan input's path inside the slice is one scan
   register behind its hold cells. Timed by the view alone, on the flow's own extraction, the three scan
   inputs of ``u_slice3`` read +8.2 to +8.5 ps, and every other slice input pin over 12 ps.
2. The budgets' reference register was picked too late. ``at_mean_arrival`` picks the register nearest
   the mean clock arrival when the constraints are read, and the flow's stages read them on a database
   without wires. At FF the register so picked had its early arrival at 242.8 ps, 4.0 ps after the one
   nearest the mean on the extracted wires, so the top's inputs read 4 ps more hold in the flow than at
   sign-off. The flat check had the same fault the other way: its constraints were read before its
   parasitics, and its reference stood about 3 ps early against the register that its own budget lines name
   (236.8 against 239.8 ps), so it read these inputs 3 ps worse than it should.
3. The sign-off's extraction puts the clock at ``u_slice3``'s pin later than the flow's. The last clock net,
   ``clknet_leaf_0_clk`` from ``clkbuf_leaf_0_clk`` to ``u_slice3/clk``, has about 1.1 kOhm in both, but
   13.3 fF in the sign-off's extraction against 11.1 fF in the flow's. The pin's clock arrives at 117.5 ps
   against 112.4 ps, and the view asks 124.6 ps of hold after it at the pin's slew against 123.4 ps: 6.4 ps
   more hold in all.

Flat hold at FF: trials
-----------------------

.. table:: Trials on the top, each read by ``make flat-timing``

   ====== ======================================================= ========= ========= ============= ========
   trial  change, and the extraction that flat timing read        FF hold   SS setup  clock pins,   flat
                                                                  (ps)      (ps)      SS / FF (ps)  timing
   ====== ======================================================= ========= ========= ============= ========
   h1k    none: rel8's layout, the flat check as committed; the   +5.1      +31.4     6.2 / 5.8     PASS
          top's own extraction, the slice's sign-off one
   rel8   the same layout, the flat check mended; the sign-off's  +4.7      +17.5     3.6 / 9.6     PASS
          extraction at both levels
   rel8   the same layout, the flat check mended; the flow's      +8.0      (not run) (not run)     (FF only)
          extraction at both levels
   h2a    both levels read the constraints again once their       +0.7      +31.2     6.8 / 3.1     FAIL,
          wires are estimated or extracted, and the slice                                           budgets
          synthesized at high effort (see below)
   h2b    the same with the slice at medium effort                +5.7      +30.2     18.1 / 12.4   FAIL,
                                                                                                    pins
   h2c    the top alone reads them again (rel8's slice)           +7.8      +18.9     5.6 / 6.3     PASS
   h2d    h2c, the scan inputs without a budget in the flow,      +8.3      +11.4     18.5 / 9.5    FAIL,
          and 6 ps more hold uncertainty at the slice pins                                          pins
   h2e    rel8's routed top and a hold ECO at FF as below         +8.0      +21.3     6.2 / 5.8     PASS
   ====== ======================================================= ========= ========= ============= ========

From h2a on, every row is the mended flat check on the flow's own extraction at both levels; the sign-off's
extraction reads lower, as the two rel8 rows show.

Trials h2a, h2b and h2d each rebuilt the top's clock tree on changed inputs, and the tree came out with the
slices' clock pins up to 18.5 ps apart against the limit of 10 ps: the balance step matches each slice's
registers to the top's, and where the views' insertion differs between placements by 8 ps at the pins'
slews, the pins part to make up for it. In h2d the sign-off's own ``slack`` read +8.3 ps of hold and +9.9 ps
of setup. None of these was kept.

Trial h2e leaves the layout of rel8 as it is up to the SS setup ECO, and adds a stage on the routed database
(``flow/top/eco_hold.tcl``): FF alone, the sign-off's functional constraints, which time every slice pin by
its view, the layout's own extraction read before the constraints, 6 ps more hold uncertainty at the slices'
clock pins for the extraction gap of cause 3, and hold repair to 8 ps at the ends that miss it alone. It
found four such ends, the three scan inputs and ``ring_in_data[0]``, inserted three hold buffers, resized one
cell and routed eight nets again. A first start without the restriction to missed ends also padded ends that
met the margin narrowly: 674 hold buffers and 319 resized cells in one FF session, which broke setup at SS
(-48.6 ps in the flow, and over 20 fabric outputs of ``u_slice1`` to ``u_slice3`` over their budgets in flat
timing).

Result
------

Trial h2e is kept (commit 5d88b6f, which adds ``flow/top/eco_hold.tcl``). On its layout the
sign-off's ``slack`` alone (``--only slack``) reads hold +7.9 ps at FF (``ring_in_data[22]``; +8.3 ps on
``clk``, a landing entry's scan hop) and setup +12.1 ps at SS, the same setup as rel8; the three scan inputs
no longer lead the list. Flat timing on the sign-off's extraction at both levels passes in both modes and
corners: FF hold +7.9 ps, SS setup +17.5 ps, least late budget margin +7.2 ps (``u_slice3/sp_rx_slots[431]``),
clock pins 3.6 ps apart at SS and 9.6 ps at FF.

.. table:: Before and after (sign-off's extraction)

   =============================================== ============== ==============
   figure                                          rel8           h2e
   =============================================== ============== ==============
   sign-off hold at FF                             +4.9 ps        +7.9 ps
   sign-off setup at SS                            +12.1 ps       +12.1 ps
   flat hold at FF (mended check)                  +4.7 ps        +7.9 ps
   flat setup at SS                                +17.5 ps       +17.5 ps
   hold cells added by the hold ECO                               3, and 1 cell
                                                                  resized
   =============================================== ============== ==============

Slice cells: attempts
---------------------

The slice synthesizes to 48,201 cells as the sign-off counts them (48,209 in the synthesis report; run rel8:
19,725 registers, 6,139 inverters) against the ceiling of 48,000. The three attempts recorded so far:

.. table:: Attempts on the slice's cell count

   ========= =================================================== ========== =========== ======================
   attempt   change                                              cells      registers   outcome
   ========= =================================================== ========== =========== ======================
   s2        ``WAYS`` 2 in place of 4                            36,266     11,936      4 SRAMs fewer than the
             (16-entry store, before freeze)                     (38,220)               planned 32; not taken
   h2 sA     synthesis at high effort, which also builds at      46,847     19,725      layout: the top's tree
             medium and keeps the better                                                at SS 35 ps deeper,
                                                                                        flat timing FAIL (h2a)
   h2 sB     synthesis that lets equal registers join, the       48,451     19,444      more cells; not taken
             others keeping their names
   ========= =================================================== ========== =========== ======================

The best figure is 46,847 cells at high effort, 0.45% less area (10,685.4 against 10,733.2 um2) and a
slice outline one 0.432 um step narrower (150.34 um). On that slice the slice itself closed (setup +24.7 ps,
hold +8.1 ps), but the top built on its views had its registers at 453 ps and the slices' clock pins at 182
to 189 ps at SS, against 418 and 162 to 168 ps on rel8's slice, and missed the flow's budget on
``sp_cfg_ack`` into the configuration bus's reply gate by 76 ps; flat timing failed at SS on ``sp_cfg_ack``
(up to -41.0 ps) and ``sp_rx_slots`` (-28.3 ps) and read +0.7 ps of hold at FF. What limits it is the top's
tree, not the slice: every change of the slice's views so far moved the top's tree by tens of ps. Of the
6,139 inverters, 3,267 stand between a register's only output, which is inverted on the kit's scan
registers, and the logic it feeds; keeping the stored polarity, which the equivalence checks need, leaves
them there.

Not done or not checked
-----------------------

- The figures above come from ``--only slack`` and a flat run by hand on that run's parasitics. Run rel9
  (``runs/rel8_make_signoff.rst``) then signed off the same layout in full, ran the own checks through
  ``make`` and wrote the hand-off, with the same figures: top hold +7.9 ps, flat hold +7.9 ps. The pending row
  ``flat_hold_ff`` is closed on that run, and run rel10, a clean ``make signoff`` of 61bff61, repeats it.
- Causes 2 and 3 stay in the stages before the ECO: the flow still picks the reference on unloaded wires
  (trials h2a to h2d show that mending it there moves the top's tree), and the gap between the two
  extractions is covered by 6 ps of uncertainty at the slice pins, read on ``u_slice3`` alone. The other
  three pins' gaps were not measured.
- The flat check's pin spread at FF reads 9.6 ps against 10 ps on the sign-off's extraction (5.8 ps on the
  flow's), on rel8's layout as on h2e's; it passes, with little to spare.
- The high-effort slice was not laid out with the top's tree brought back to its targets; that would be the
  next attempt on ``slice_cells``.
