Release notes
=============

After release 1.0
-----------------

The top's power grid was rebuilt for the sign-off command's drop model, which takes each slice's current at
the middle of each of its supply straps. Two pairs of M6 straps tie every slice strap at the slice's middle
row, M7 risers inside the slice carry them to the mesh, and the M8 and M9 mesh is 2.0 um straps at a 6 um
pitch (runs ir4 and to7). The command's ``ir`` passes on a clean checkout (run rel6, 1.55% VDD and 1.54% VSS
against 2%), and the project's own analysis reads 0.75% and 0.95%. Run rel6 also failed the top's ``drc`` on
the via stacks to the slices, its ``record`` on the changed cell area, and the flat budget of one input of
``u_slice3`` by 7.0 ps. With four cut rows on those stacks the top's sign-off reads SIGNOFF OPEN on
``levels`` and ``goals`` alone, and flat timing passes (run to8, commit 16c3a1e, top only). Run rel7, ``make
signoff`` on a clean checkout of 14ad7e5 (the design of 16c3a1e), confirms it at both levels: SIGNOFF OPEN on
the outline goals and the top's ``levels`` alone, every own check passing.

The top's hold structure was then mended at its cause (run h1, commit e995322). The flow constraints gave the
SS corner the hold share that fits FF, so the top padded every transmit output of the slices for a need up to
25 ps larger than the budgets ask. Each corner now has a timing mode of its own, each transmit output gets one
delay cell chosen at both corners, and no slice output carries more than one hold cell (1,135 fewer hold cells
than rel7). On that layout flat hold at FF reads +5.1 ps, against +8.8 ps in rel7.

Run rel8, ``make signoff`` on a clean checkout of 6a87e90 (the flow of e995322), gives the first sign-off
verdict on that structure: SIGNOFF OPEN at both levels on the outline goals and the top's ``levels`` alone,
top setup +12.1 ps and hold +4.9 ps. The least hold lay on three scan inputs into ``u_slice3``, and run h2
found why: the flow's port budgets at the slice input pins replaced the slice views' own hold checks there,
and the flat check picked its reference register before it read its parasitics. The flat check is mended
(commit 6d910b5), and a hold ECO at FF on the routed top, timed as the sign-off times it, pads those three
inputs (commit 5d88b6f). Run rel9, that top rebuilt from its eco stage on rel8's build and signed off,
reads SIGNOFF OPEN on the same items, top hold +7.9 ps and setup +12.1 ps, and flat timing passes with +7.9 ps
of hold at FF on the sign-off's extraction. Run rel10, ``make signoff`` on a clean checkout of 61bff61,
rebuilds the same layouts and figures.

These changes are not released.

Release 1.0
-----------

Release 1.0 of Melaleuca-TLP is commit 4e74db0. It contains the RTL of the slice and the top, the testbench,
the constraints of both levels in the functional and shift modes, the layout flow of both levels with the
top's ECO stage, and the hand-off that ``make handoff`` writes: the assembled top GDS with the slice merged at
its four placements, the slice's GDS, LEF abstracts and netlists of both levels, Liberty and SPEF of both
levels at SS, TT and FF, and standalone SDC of both levels in both modes, under a manifest of checksums.

The release is not signed off. The sign-off command gives SIGNOFF OPEN at both levels, and the release bars
of ``signoff run --release`` fail at both levels on the items below.

Clean-checkout runs
-------------------

.. table:: Runs of the release

   ====== ============================================================ ===================================
   run    what                                                         verdict
   ====== ============================================================ ===================================
   rel3   ``make -k signoff`` on a clean checkout of 786a35f, whose    slice OPEN (27 passed), top OPEN
          design and flow files equal those of 4e74db0                 (26 passed), own checks PASS
   rel4   ``make -k signoff HANDOFF_RUN=rel4`` on a clean checkout of  the same verdicts and figures as
          4e74db0, the release commit                                  rel3, the same layouts, a clean
                                                                       manifest of 22 views
   rel5   ``signoff run signoff/NAME.toml --release`` at both levels   slice FAIL on goals alone (28
          on the databases of rel3, at commit 4e74db0                  passed); top FAIL on ir, levels
                                                                       and goals (27 passed)
   ====== ============================================================ ===================================

Closed
------

* Setup and hold at every mode and corner at both levels, in the sign-off and in flat timing across both
  levels, with the one set of slice port budgets met at all four placements.
* The bench's latency and throughput targets, mutants and coverage at both levels.
* DRC, LVS (by the command's trace; the kit has no LVS deck), routing, grid, electrical and clock checks.
* The slice's IR drop (0.81% against 1%) and the top's IR drop in the project's own analysis (1.58% VDD,
  1.67% VSS against 2%).
* Scan shift through every chain, four-state outputs after reset, SLVT share, floorplan rules, the property
  check of the sender's half-flit bound, and the standalone reading of every handed-off SDC.

Open
----

.. table:: Items that stay open in release 1.0

   ====================== ====================================== ===========================================
   item                   best figure (run rel3)                 what limits it
   ====================== ====================================== ===========================================
   slice outline goal     150.77 x 160.38 um, 24,180 um2         the receive store grew from 24 to 30
                          against 133.92 um and 21,478 um2       entries after RTL freeze to hold the
                                                                 interface's arrival bound, and the
                                                                 specification's 52% starting utilization
                                                                 then sets the slice's area
   top outline goal       371.52 x 521.10 um, 193,599 um2        follows from the slice's width
                          against 337.824 um and 176,040 um2
   top IR drop in the     6.65% VDD, 7.18% VSS against 2%        a fault of the command, which draws each
   command's model                                               slice's whole current at the middles of its
                                                                 M5 supply straps; unchanged with version
                                                                 1.6d in runs to6 and rel3
   top ``levels``         open while the slice is open           the slice's outline goal
   hold cells at slice    2,044 outputs with one cell, 25 with   the need reaches 53.2 ps at FF, past the
   outputs                two to four, against one a pin         largest delay cell's 38 ps; tried with
                                                                 an earlier landing clock (run t3), delay
                                                                 cells at the pins (t4) and at the loads
                                                                 (t6)
   slice cell count       48,201 synthesized against the         the receive store's registers; no number
                          plan's ceiling of 48,000               of ways brings the slice near the estimate
                                                                 (runs s1 and s2)
   surviving mutants      one control mutant at each level and   each argued unobservable at the interface
                          one top mutant                         (run m1), with no formal proof
   ====================== ====================================== ===========================================

Every figure through the SRAMs, power and IR drop included, is an estimate, because the SRAMs have only a
typical, placeholder view.
