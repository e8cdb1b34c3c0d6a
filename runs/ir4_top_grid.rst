Top grid at the slices' middle rows (runs ir4 and to7)
======================================================

The sign-off's ``ir`` check draws each placement of the hardened slice as one instance, whose current (70.17 mW,
100 mA a rail) is taken at the middle of each of the slice's 28 M5 supply straps a rail (run ir3). The old grid
reached those straps only where an M8 strap of the 8 um mesh crossed them, with stacks of four cuts a via level,
so each strap's current ran up to 4 um along 0.12 um of M5 before it met a stack. Run ir4 tried grids against
that model on the routed top of run rel3, and run to7 is the top rebuilt on the grid chosen.

Cause
-----

A strap's middle carries about 3.6 mA. The drop from it to the mesh is in three parts.

* M5 from the middle to the nearest stack: 3.86 ohm a micron at 0.12 um. At 3.85 um either side, as over
  ``u_slice0`` on VDD, that is 7.4 ohm in parallel, about 27 mV.
* The stack: four cuts a level in one column (11.8 ohm a V5 cut, 8.2 a V6 or V7 cut) give about 7 ohm, and two in
  parallel about 13 mV.
* The mesh from the stacks to the bumps: about 3 to 9 mV, by the trials below.

A stack of full width at the exact middle still left 14 to 23 mV (trial ``stacks`` on the rows whose M8 strap
crosses the middle), so both the local path and the mesh had to shrink.

Trials
------

Each trial rebuilds the grid on rel3's routed database (``scripts/ir_grid_trial.tcl``: ``pdngen -ripup``, then
the grid of ``flow/top/power_grid.tcl`` with the trial's settings), writes its DEF and bump list, and runs
``signoff run --only power,ir`` on a copy of the top's configuration that names that DEF and those feed points.
The signal wiring stays as rel3 routed it, so the trials judge the drop alone. The first three used an earlier
form of the script with the same rebuild.

.. table:: Worst drop in the sign-off's model (limit 2%, 14 mV)

   ========== ============================================================ ================ ================
   trial      grid                                                         VDD              VSS
   ========== ============================================================ ================ ================
   rel3       8 um mesh of 1.6 um straps, stacks of four cuts (retried     6.65% (46.6 mV)  7.18% (50.3 mV)
              this session, unchanged at version 1.6d)
   stacks     stacks to the slices across the M8 strap's whole width       5.15%            5.80%
   middle     one M6 pair (0.6 um) at each slice's middle row, 1.0 um M7   2.86%            2.44%
              risers, V5 in one column
   t1         two M6 pairs (0.6 um), V5 in two columns, 1.2 um risers      1.82%            2.03%
   t2         t1 with four pairs                                           1.91%            1.93%
   t3         t1 with the mesh at 2.0 um straps on a 6 um pitch            1.39%            1.56%
   t4         t2 with that mesh                                            1.48%            1.50%
   t5         widths the kit allows: one M6 pair of 0.544 um, four 0.544   2.18%            2.15%
              um risers each 5.4 um, 8 um mesh
   t6         t5 with the 6 um mesh                                        1.54%            1.54%
   t7         t6 with two M6 pairs (chosen)                                1.54%            1.53%
   ========== ============================================================ ================ ================

Every worst point is still a slice's middle node, now on ``u_slice3`` or ``u_slice2``, the row farthest from the
bumps' anchor. The M6 and M7 widths of trials middle to t4 break the kit's width table (0.544 um at most), so
t5 to t7 repeat them at legal widths. The mesh is the larger gain once the middle row is tied: 0.6 to 0.8 points.

Grid chosen
-----------

* Over each slice, two pairs of M6 straps (0.544 um, 0.072 um apart) centred on the slice's middle row, VDD just
  below the middle and VSS just above it, with the second pair outside them. Each crossing with a slice strap
  takes two columns of V5 cuts.
* M7 risers of 0.544 um, four each 5.4 um (two a net), set between the slices' strap pairs in both
  orientations, carry the M6 pairs up to every M8 strap that crosses the slice. They are cut back to the slice's
  outline after the grid is built, with every via that crosses the outline, because past it their vias fell on
  the core grid's own stacks and broke the V7 cut spacing (144 router violations in the first routed trial).
* The M8 and M9 mesh is 2.0 um straps at a 6 um pitch (1.0 um apart, the kit's spacing at that width), with
  the top's M5 rail straps under the M9 straps as before. The bumps are unchanged; they now meet 351 VDD and
  330 VSS feed points.

Run to7
-------

Run to7 is ``make top-gds`` on the new grid from the floorplan of rel3 (tree before commit 1cbf03c), then
``signoff run signoff/top.toml --only power,ir`` on its layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 441 s
           note: each mel_slice counts with the 70.17 mW of its own run
   PASS  ir           2 of 2 items passed, 1478 s
           note: nothing fails under the pending row top:ir in signoff 1.6d: remove the row if its fault is mended

The worst points are 10.9 mV (1.55%) on VDD at the middle of ``u_slice3`` and 10.7 mV (1.54%) on VSS at the
middle of ``u_slice2``, against 46.6 and 50.3 mV before (``ir4_top_ir_before.png`` and ``ir4_top_ir_after.png``
beside this file, the sign-off's own voltages on a grid of 1 um). The pending row ``top:ir`` is removed.

A whole ``signoff run signoff/top.toml`` on to7 passed every group up to ``lvs`` and was then stopped by the
kernel's out-of-memory killer, with a clean-checkout ``make signoff`` and CI running beside it. Its other
groups were not read; run rel6 judges the same flow on a clean checkout.

.. table:: The routed top before and after

   =============================================== ================ ================
   figure                                          rel3             to7
   =============================================== ================ ================
   router violations after routing                 0                0
   setup at SS, flow's final report                +11.0 ps         +10.8 ps
   hold at FF, flow's final report                 +7.0 ps          +7.6 ps
   padded slice outputs with one hold cell         2,044            2,096
   padded slice outputs with two to four           25               32
   =============================================== ================ ================

The project's own drop check (``make top-ir``) is kept. It solves the same grid with each slice's current
spread over its straps, as the router's own analysis spreads it, which the command does not show.

Run to8
-------

Run rel6 failed the top's ``drc`` on the stacks to the slices: without a row limit, each stack's M6 and M7
landings ran the M8 strap's whole 2.0 um, past the kit's 640 nm and the V7 enclosure of its four-row arrays
(``runs/rel6_make_signoff.rst``). Run to8 keeps four rows on those stacks (``top_slice_stack_rows``), as on the
top's own, and is ``make top-gds`` from the floorplan (tree before the commit that sets it), then
``signoff run signoff/top.toml --record`` and ``make flat-timing`` on its layout. The sign-off reads SIGNOFF
OPEN, with 27 checks passed and only ``levels`` and ``goals`` open (``runs/excerpts/top_signoff_to8.txt``).

.. table:: Run to8 against rel6

   =============================================== ================ ================
   figure                                          rel6             to8
   =============================================== ================ ================
   sign-off ``ir``, VDD and VSS                    1.55%, 1.54%     1.47%, 1.46%
   sign-off ``drc``                                FAIL (1,156)     PASS
   sign-off setup at SS, hold at FF                +2.1, +8.2 ps    +13.3, +8.4 ps
   setup at SS, flow's final report                +10.8 ps         +12.4 ps
   hold at FF, flow's final report                 +7.6 ps          +7.5 ps
   flat setup, func SS                             +6.5 ps          +30.7 ps
   flat hold, func FF                              +8.9 ps          +8.8 ps
   least late budget margin at a slice port        -7.0 ps          +8.9 ps
   padded slice outputs with two to six hold cells 32               58
   =============================================== ================ ================

Flat timing passes in both modes at SS and FF, with the port registers of each placement within 5.8 ps of the
mean arrival. The hold cells behind the slices' outputs moved with the placement: 58 outputs now carry two to
six, against 25 in rel3 (``signoff/pending``, ``top_cells``). Run to8 is not a clean-checkout run; the next
``make signoff`` on a clean checkout judges this commit as a whole.

``to8_layout.png`` beside this file is run to8's routed top, drawn by the picture script that makes the
README's picture (``scripts/picture.tcl``). The M8 and M9 mesh now covers two thirds of the die, so it hides
the cells and the slices' outlines that the README's picture of release 1.0 shows.
