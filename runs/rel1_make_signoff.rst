Runs rel1 and rel2: make signoff from a clean checkout
======================================================

Run rel1 is ``make -k signoff THREADS=8 JOBS=8`` on a fresh clone of commit 61cfeb4 with an empty build folder.
It took 68 minutes. The clone has no locked limits beside it, so the sign-off's lock check reads N/A there.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed, 570 s
           fail setup/func/SS: -0.004366 ns (at least 0), fab0_req_valid to u_slice0/fab_req_valid; 1 of 17505 endpoints miss
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 4550.7, recorded as 4655.5 (within 93.1)
           fail setup_slack_ns: -0.004366, recorded as 0.016052 (within 0.0188)
   SIGNOFF FAIL top (not signed off): 24 passed; failed: slack, record; open: ir, levels, goals

The slice's layout came out identical to that of run so5 (the same DEF, byte for byte), and its figures lie
within the record. Of the project's own checks, scan shift, four-state, SLVT share, floorplan, the property
check, the top's IR drop (1.76% VDD, 1.67% VSS against 2%) and the hand-off's standalone constraint check
passed, each spoiled twin failed as it must, and the hand-off holds 22 files under its manifest. Flat timing
failed at SS in both modes on one item, the spread of the four slice clock pins (10.7 ps against 10).

Cause
-----

The top of run rel1 was not the top of run t6. Its netlist had 14,589 cells against 14,590, and its clock
pins stood 15 ps later. The top takes the slice's final views when they exist, and otherwise provisional
views from the placed slice. Make settles that choice when it reads its files, and in a clean build the
final views did not exist yet, so the whole top was synthesized, placed and routed against the provisional
views. ``make signoff`` now makes the slice's views in a make of its own first (commit c89cd6b).

The setup miss has a second cause that stays with the final views. The sign-off times one corner a session,
and the port budgets count from a reference register picked at that corner. The layout stages time SS and
FF together, so they met this fabric input. The top now has an ECO stage between routing and finish. It loads
SS alone with the sign-off's functional constraints, on the layout's own extraction, and repairs setup with
10 ps in hand (commit 78f8fad).

Run rel2
--------

Run rel2 continues in the same clone, updated to commit c89cd6b. ``make top-gds`` rebuilt the top from
synthesis on the slice's final views (14,594 cells), and the ECO stage found 4 endpoints short (worst
-5.1 ps), inserted 5 buffers, resized 32 cells and routed 105 nets again with no violation. The finish stage
then read +11.0 ps of setup and +7.0 ps of hold. The slice was not rebuilt, and its run of rel1 stands.

The top's sign-off of run rel2 had started on that layout when the machine that held the clone was replaced,
and its result, with the own checks that were to follow it, was lost. Nothing of run rel2 past the finish
stage's figures above was read. Run rel3 repeats the whole of ``make signoff`` from a clean checkout.
