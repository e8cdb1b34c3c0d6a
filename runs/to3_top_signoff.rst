Whole top sign-off (runs to2 to to5)
====================================

``signoff run signoff/top.toml`` on the routed top of run t3 with the slice of run so2 at its four
placements: the assembled GDS, both modes, every corner. Six and eight threads, on the project's build
folder, not a clean clone.

The first whole run (to2) failed six checks:

- structure: bits 63:23 of the control slot are constant on ``dl_tx_data`` and unread on ``dl_rx_data``. The
  interface document reserves them, and the configuration now lists them.
- crossings: the configuration had no entry for the ring crossing. It now names the request and acknowledge
  synchronizers, the two resets, the data held across the handshake (qualified by the synchronized flags)
  and the node id strap.
- gatesim: the slices' assertions fired at time 0 on random state (see run so2); mended in the bench.
- clocks: port skew 49.7 ps against 47.05 ps on the data-link output register (see run t3); mended in the tree.
- power and ir: the command stops because the locked top limits give the SRAMs a power, and the SRAMs are
  not macros of the top's layout (``power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a
  power above zero``). This is listed as a fault of the command (``top:power`` and ``top:ir`` in
  ``signoff/pending``), and the project's own check ``top-ir`` stands in (run t3).

The second run (to3) passed 27 checks and failed only power and ir, for the reason above. Its lines are in
``excerpts/top_signoff_to3.txt`` and its figures in ``signoff.csv``.

.. table:: Sign-off figures of run to3

   ============================== =====================================================
   figure                         value
   ============================== =====================================================
   setup, func SS                 +21.6 ps
   hold, func FF                  +9.0 ps
   port skew, clock skew          11.5 ps, 25.2 ps
   clock insertion at SS          431.2 ps
   clock slew                     35.2 ps
   synthesized cells              13,650 (the ceiling of 30,000 is judged here)
   placed cells                   32,964
   DRC, routing violations        0, 0 (136,086 markers in 15 rules of stock blocks, not judged)
   lines, branches                99.5%, 98.9%
   mutants, control mutants       96.7%, 85.0%
   ============================== =====================================================

The DRC deck ran on 361 of the die's 1,802 windows, as the command draws them. LVS traced the GDS's metal to
the cells' and the slices' pins; ASAP7 has no LVS deck, and the slices' insides are judged by their own run.
The top's IR drop is not judged by the command, and the project's check fails at the inner corner (28.5 mV
on VDD against 14 mV, 26.5 mV once the bumps were anchored at the notch, run ir2), which stays open.

Run to4 repeated the whole run with the outline's goals and the bench's new stimulus (run m1), started beside
the slice's run so3. It failed levels ("no run of its own has judged this GDS"): it began five seconds after
the slice's run, which empties its folder when it starts, and found no slice verdict there; its other checks gave the
figures of to3, with power and ir now open on their tool rows. ``make signoff`` runs the two in sequence.
Run to5 is the same run after so3 had ended (commit 0f25592): SIGNOFF OPEN, 27 checks passed and power and ir
open on their tool rows (``excerpts/top_signoff_to5.txt``).
