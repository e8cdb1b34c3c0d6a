Run rel7: make signoff on the four-row stacks, from a clean checkout
====================================================================

Run rel7 is ``make -k signoff THREADS=8 JOBS=8 HANDOFF_RUN=rel7`` on a fresh clone of commit 14ad7e5, whose
design, constraints and flow are those of 16c3a1e, with an empty build folder. It took 138 minutes, with the
layout trials of run h1 beside it for most of that time.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed, 2380 s
           pass drop/VDD: 1.4669 % (at most 2), 10.3 mV at u_slice3 (85.062, 90.222)
           pass drop/VSS: 1.4637 % (at most 2), 10.2 mV at u_slice2 (84.87, 260.586)
   PASS  drc          3 of 3 items passed, 4041 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        5 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels pass every check but the outline goals, and the top's ``levels``, which is open while the slice
is. The clone has no locked limits beside it, so ``lock`` reads N/A there. This is the first clean checkout
on which the top's ``ir`` and ``drc`` both pass. The excerpts are in ``runs/excerpts/slice_signoff_rel7.txt``,
``top_signoff_rel7.txt`` and ``flat_timing_rel7.txt``; the two drop lines above are read from the top run's
report, since the summary gives only the item count.

Against run to8
---------------

Run to8 rebuilt the top alone, from the floorplan, in a working tree. Run rel7 built both levels from nothing
and reproduces it: the top's ``record`` passes against the figures that to8 recorded, and every figure of the
two top sign-offs is the same (setup +13.3 ps at SS, hold +8.4 ps at FF, cell area 4,621.9 um2, power
289.09 mW). The flat timing report has the same lines as to8's, and the slice's figures are those of rel3.

.. table:: Figures of the clean runs since release 1.0

   =============================== ============ ============ ============
   figure                          rel3         rel6         rel7
   =============================== ============ ============ ============
   top ``ir``, VDD and VSS         6.65, 7.18%  1.55, 1.54%  1.47, 1.46%
   top ``drc``                     PASS         FAIL (1,156) PASS
   top setup (SS), hold (FF)       +17.1, +8.1  +2.1, +8.2   +13.3, +8.4
   top cell area (um2)             4,676.6      4,526.7      4,621.9
   top power (mW)                  289.34                    289.09
   flat setup (SS), hold (FF)      +16.9, +8.6  +6.5, +8.9   +30.7, +8.8
   least slice budget margin, late +15.9        -7.0         +8.9
   slice outputs with 2 to 6 hold  25           32           58
   cells (``make hold-cells``)
   =============================== ============ ============ ============

Own checks
----------

Every own check passed and every spoiled twin failed: scan shift at both levels, the four-state check, the
SLVT share, the floorplan checks of the start and of the placed layouts, flat timing in both modes at SS and
FF with the budgets and the placements' clock pins (spread 5.0 ps at SS and 8.0 ps at FF), the top's own IR
check (0.86% on VDD, 1.01% on VSS), the check that the sign-off's feed points are the grid's, the property
check of the sender's half-flit bound, and the hand-off constraints. The hand-off is 22 files under a
manifest (commit 14ad7e5, dirty no, run rel7).

Not changed by this run
-----------------------

The 58 slice outputs with two to six hold cells are the item ``top_cells``; run h1 reads their cause and
mends it in the flow. The outline goals stay open, as listed.
