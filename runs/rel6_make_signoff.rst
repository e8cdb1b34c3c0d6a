Run rel6: make signoff on the new top grid, from a clean checkout
=================================================================

Run rel6 is ``make -k signoff THREADS=8 JOBS=8 HANDOFF_RUN=rel6`` on a fresh clone of commit a73e84e, the first
commit with the top grid of run ir4, with an empty build folder. It took 117 minutes. The slice is the same as
in run rel3, figure for figure.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  ir           2 of 2 items passed, 2364 s
   FAIL  drc          3 of 5 items passed, 3147 s
           fail rule/M6.W.2: 926 of 'Max. vertical width of M6 : 640nm' at (213.75, 354.08) in mel_top, ... and 923 more
           fail rule/V7.M7.EN.1: 230 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (213.75, 353.11) in mel_top, ...
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        5 of 7 items passed, 0 s
   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 4526.7, recorded as 4655.5 (within 93.1)
   SIGNOFF FAIL top (not signed off): 25 passed; failed: drc, record; open: levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``ir`` passes on the clean checkout, at 1.55% on VDD, as in run to7, and the pending row
``top:ir`` is gone. Setup at SS reads +2.1 ps in the sign-off (+17.1 ps in rel3) and hold at FF +8.2 ps.

Causes
------

DRC. Every marker stands on a stack from an M8 strap down to a slice's M5 strap. The new grid dropped the limit
of four cut rows on those stacks (trial ``stacks`` of run ir4), so each stack's M6 and M7 landings run the M8
strap's whole 2.0 um. M6 and M7 may be at most 640 nm across their direction of travel, and the tall landing
also misses the V7 enclosure that the kit's via arrays keep at four rows. The router's checker does not hold
these two rules, so the layout routed clean. The fix keeps four rows on the slices' stacks, as on the top's own
(run to8).

Record. The recorded figures are those of run to6. The top's standard-cell area fell 2.8% with the new grid,
past the 2% that the record allows, so the figures must be recorded again from a passing run.

Own checks
----------

.. table:: Own checks of run rel6

   =============================== ================================================ ======
   check                           result                                           verdict
   =============================== ================================================ ======
   flat timing, func SS            setup +6.5 ps; ``u_slice3``'s input               FAIL
                                   ``sp_rx_slots[296]`` misses its budget by 7.0 ps
   flat timing, func FF            hold +8.9 ps, 0 budget misses                    PASS
   flat timing, shift SS and FF    0 misses                                         PASS
   top-ir                          0.75% VDD, 0.95% VSS (1.58% and 1.67% in rel3)   PASS
   check-floorplan-placed          failed to run: the make include of a73e84e       FAIL
                                   passed two settings files to the check (mended
                                   in 3a1c02c, run ci13)
   scan shift, four-state, SLVT,   as in rel3                                       PASS
   sender bound, hand-off SDC
   =============================== ================================================ ======

Every spoiled twin failed, as it must. The budget miss at ``u_slice3`` is new: in rel3 the least late
margin at any slice port was +15.9 ps. The top's own setup slack fell by 15 ps with the new grid as well. The
path was not traced in this run; run to8 reads both again on the mended grid.
