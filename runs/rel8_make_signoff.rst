Run rel8: make signoff on the hold structure of run h1, from a clean checkout
=============================================================================

Run rel8 is ``make -k signoff THREADS=8 JOBS=8 HANDOFF_RUN=rel8`` on a fresh clone of commit 6a87e90, whose
design, constraints and flow are those of e995322 (run h1), with an empty build folder. An earlier start under
the same name was stopped unfinished (``runs/runs.rst``); this one started again from nothing and took 142
minutes, with the layout trials of run h2 beside it.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  ir           2 of 2 items passed, 2386 s
           pass drop/VDD: 1.4667 % (at most 2), 10.3 mV at u_slice3 (85.062, 90.222)
           pass drop/VSS: 1.4636 % (at most 2), 10.2 mV at u_slice2 (84.87, 260.586)
   PASS  drc          3 of 3 items passed, 4275 s
   PASS  record       20 of 20 items passed, 0 s

Both levels pass every check but the outline goals, and the top's ``levels``, which is open while the slice
is. This is the first sign-off verdict on the hold structure of run h1: the top is the layout of trial h1k,
rebuilt from nothing with the same figures. The excerpts are in ``runs/excerpts/slice_signoff_rel8.txt``,
``top_signoff_rel8.txt`` and ``flat_timing_rel8.txt``.

.. table:: Against run rel7

   =============================== ============== ==============
   figure                          rel7           rel8
   =============================== ============== ==============
   top setup (SS), hold (FF)       +13.3, +8.4    +12.1, +4.9
   top ``ir``, VDD and VSS         1.47, 1.46%    1.47, 1.46%
   top cell area (um2)             4,621.9        4,551.6
   top placed cells                27,320         27,146
   top power (mW)                  289.09         289.03
   slice setup (SS), hold (FF)     +9.7, +8.9     +9.7, +8.9
   flat setup (SS), hold (FF)      +30.7, +8.8    +26.8, +0.3
   slice outputs with 2 to 6 hold  58             0 (1,876 with
   cells                                          one; count of
                                                  h1k's layout)
   =============================== ============== ==============

The top's least hold at FF, +4.9 ps, is on three scan inputs into ``u_slice3`` (``scan_in[24]`` to
``scan_in[26]``); flat timing reads the same inputs at +0.3 ps. Both stay over 0, so both checks pass, but
the flat figure is under the 6 ps that the specification keeps for the flat view. Run h2
(``runs/h2_flat_hold.rst``) traces it: the flat check picked its reference register before it read its
parasitics, which took about 4 ps off these inputs at FF (+4.7 ps on the same layout once mended), and the
top's flow never timed the slice's own hold at its scan inputs. The record's cell area moved by 1.5%, within
its tolerance of 2%, so ``record`` passes against the figures of run to8.

Own checks
----------

Every own check passed and every spoiled twin failed: scan shift at both levels, the four-state check, the
SLVT share, the floorplan checks, flat timing in both modes at SS and FF with the budgets and the placements'
clock pins (spread 3.6 ps at SS and 9.6 ps at FF), the top's own IR check (0.86% on VDD, 1.03% on VSS), the
check that the sign-off's feed points are the grid's, the property check of the sender's half-flit bound, and
the hand-off constraints. The hand-off is 22 files under a manifest (commit 6a87e90, dirty no, run rel8).

Run rel9: the hold ECO on rel8's build
--------------------------------------

Run rel9 takes commit 5d88b6f into the clone of rel8 and rebuilds only what changed: ``make top-gds
check-power-sources`` (the top from its eco stage, with the new hold ECO), ``signoff run
signoff/top.toml``, then ``make -k own-checks handoff HANDOFF_RUN=rel9`` and the hand-off constraint checks.
The slice, its sign-off and the top's stages up to routing are rel8's, unchanged. It took 67 minutes.

.. code-block:: text

   SIGNOFF OPEN top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  slack        36 of 36 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 2937 s
   PASS  record       20 of 20 items passed, 0 s

The hold ECO found four ends under 8 ps at FF on the sign-off's constraints (the three scan inputs into
``u_slice3`` and ``ring_in_data[0]``), inserted three hold buffers, resized one cell and routed eight nets
again. The top's sign-off then reads setup +12.1 ps at SS and hold +7.9 ps at FF (``ring_in_data[22]``), 27,149
placed cells, cell area 4,551.9 um2 and 289.03 mW; ``ir``, ``drc`` and ``record`` pass as in rel8. Flat timing,
now with the mended check, passes in both modes and corners on the sign-off's extraction: setup +17.5 ps at
SS, hold +7.9 ps at FF, least budget margin +7.2 ps late and +11.1 ps early, clock pins 3.6 ps apart at SS and
9.6 ps at FF. Every own check passed and every spoiled twin failed, as in rel8 (the top's own IR check 0.86%
and 1.03%), ``make hold-cells`` counts one hold cell behind 1,876 transmit outputs and none behind 760, and
the hand-off is 22 files under a manifest (commit 5d88b6f, dirty no, run rel9). The excerpts are in
``runs/excerpts/top_signoff_rel9.txt`` and ``flat_timing_rel9.txt``; ``doc/layout.png`` is this run's top.

Rel9 is not a clean checkout. Run rel10 below is.

Run rel10: make signoff on the hold ECO, from a clean checkout
--------------------------------------------------------------

Run rel10 is ``make -k signoff THREADS=8 JOBS=8 HANDOFF_RUN=rel10`` on a fresh clone of 61bff61 (the design and
flow of 5d88b6f) with an empty build folder. It took 108 minutes, with CI run ci17 beside it.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

It rebuilds rel9 exactly: the final DEFs of both levels are byte for byte those of rel8's slice and rel9's top,
the hold ECO again finds four ends and inserts three hold buffers, and every figure of both sign-offs and of
flat timing is the same (top setup +12.1 ps, hold +7.9 ps, ``ir`` 1.47% and 1.46%; flat setup +17.5 ps, hold
+7.9 ps, clock pins 3.6 ps apart at SS and 9.6 ps at FF). Every own check passed and every spoiled twin failed,
and the hand-off is 22 files under a manifest (commit 61bff61, dirty no, run rel10). The excerpts are in
``runs/excerpts/slice_signoff_rel10.txt``, ``top_signoff_rel10.txt`` and ``flat_timing_rel10.txt``.

Run rel11: the same design on a replaced machine
------------------------------------------------

Run rel11 is ``make -k signoff THREADS=8 JOBS=8 HANDOFF_RUN=rel11`` on a fresh clone of 8ffea5c, whose design
and flow are those of 61bff61, on a machine that replaced rel10's, with an empty build folder. It took 80
minutes and gives the verdicts of rel10.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN top (not signed off): 27 passed; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Every verdict line and figure of ``slice_signoff_rel10.txt`` and ``top_signoff_rel10.txt`` recurs in its log,
with the drop lines read again from report.json. Only the reasons of the goals items differ, because the
pending rows were rewritten after rel10. Every line of rel10's flat timing excerpt recurs as well. The final
DEFs were not compared with rel10's, whose build went with the old machine. Every own check passed and every
spoiled twin failed, and the hand-off holds 22 files under a manifest (commit 8ffea5c, run rel11). The
excerpts are in ``runs/excerpts/slice_signoff_rel11.txt``, ``top_signoff_rel11.txt`` and
``flat_timing_rel11.txt``.

Rel10's flat timing excerpt left out the check's lines for the port registers at the slices. Rel11's excerpt,
``runs/excerpts/flat_timing_rel11.txt``, keeps every line of the four sessions. The mean of each placement's
1,296 port registers stands within the 10 ps limit of the flat mean clock arrival in both corners.

.. table:: Port registers against the mean arrival, run rel11

   ========= ============ ============ ============ ============
   corner    ``u_slice0`` ``u_slice1`` ``u_slice2`` ``u_slice3``
   ========= ============ ============ ============ ============
   SS        -5.7 ps      -5.5 ps      -1.9 ps      -3.0 ps
   FF        -4.2 ps      -4.0 ps      -4.7 ps      +6.0 ps
   ========= ============ ============ ============ ============

Shift mode gives the same offsets. The clock pins' spread, a separate limit of the same check, is 3.6 ps at SS
and 9.6 ps at FF, as in rel10.
