Run rel3: make signoff from a clean checkout
============================================

Run rel3 is ``make -k signoff THREADS=8 JOBS=8`` on a fresh clone of commit 786a35f with an empty build folder,
on a machine that held no earlier build. It took 109 minutes, the first 16 of them beside CI run ci9. The
slice was built first and its final views written, then the top was synthesized against those views, so the
cause of run rel1's setup miss is gone, and the top's ECO stage ran on its routed database.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 2319 s
           fail drop/VDD: 6.6544 % (at most 2), 46.6 mV at u_slice0 (286.458, 430.926) [open: tool: ...]
           fail drop/VSS: 7.1823 % (at most 2), 50.3 mV at u_slice3 (84.87, 90.222) [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        5 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN top (not signed off): 26 passed; open: ir, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Both levels pass every check but the items listed in ``signoff/pending``: the outline goals at both levels,
the top's IR drop in the command's model, and the top's ``levels``, which is open because the slice is. The
clone has no locked limits beside it, so ``lock`` reads N/A there. The excerpts are in
``runs/excerpts/slice_signoff_rel3.txt``, ``top_signoff_rel3.txt`` and ``flat_timing_rel3.txt``.

The ECO stage found the same 4 endpoints as run rel2 (worst -5.1 ps at SS with the functional constraints),
inserted 5 buffers, resized 32 cells and routed 105 nets again with no violation. Its finish stage read +11.0
ps of setup and +7.0 ps of hold, and the sign-off +17.1 ps and +8.1 ps.

Own checks
----------

Every check of ``make own-checks`` passed, and every spoiled twin failed as it must.

.. table:: Project checks in run rel3

   ============================== =================================================================
   check                          result
   ============================== =================================================================
   flat timing, func SS           setup +16.9 ps, 0 budget misses, least late margin +15.9 ps
                                  (u_slice0 ``fab_req_hdr[95]``)
   flat timing, func FF           hold +8.6 ps, least early margin +15.5 ps (u_slice2
                                  ``fab_req_valid``)
   flat timing, shift             setup +464.0 ps (SS), hold +8.6 ps (FF)
   port registers against mean    -8.0 to +5.0 ps against 10 ps; clock pins spread 5.3 ps (SS)
                                  and 8.0 ps (FF)
   top IR drop (own model)        11.1 mV (1.58%) VDD, 11.7 mV (1.67%) VSS against 14 mV
   scan shift                     slice 8 chains, top 36 chains, up to 2,466 flops, PASS
   four-state after reset         PASS
   SLVT share                     0% at both levels
   floorplan                      slice 41 and top 92 items passed
   sender's half-flit bound       proved at 6, counterexample at 5 (twin)
   hand-off                       22 files under the manifest; every SDC reads alone at SS, TT
                                  and FF in both modes
   ============================== =================================================================

Against run rel1
----------------

.. table:: Top, before and after

   ======================================== =========== ===========
   figure                                   rel1        rel3
   ======================================== =========== ===========
   slice views that the top was built on    provisional final
   setup, sign-off (SS)                     -4.4 ps     +17.1 ps
   record                                   fail        pass
   flat timing, clock pins spread at SS     10.7 ps     5.3 ps
   flat timing verdict                      fail        pass
   placed cells                             not read    28,334
   ======================================== =========== ===========

Slice outputs with more than one hold cell stay as in run t6: ``make hold-cells`` on rel3's top counts 2,044
outputs with one cell, 13 with two, 9 with three and 3 with four, and 567 with none.

Not done
--------

The hand-off manifest of rel3 reads ``dirty yes``, because the two pictures were written into the clone before
the hand-off step ran. Run rel4 repeats the run on the release commit, with the run named in the manifest.
