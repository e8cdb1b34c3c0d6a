Run to6: sign-off of the top of the 30-entry slice, and the hold cells moved to their entries (run t6)
======================================================================================================

Run to6 is ``signoff run signoff/top.toml --record`` on the routed top of run t5 (commit d8469da), the first
top of the 30-entry slice that routes. 24 checks pass, timing among them at every mode and corner.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 602 s
           fail slew/func/SS: 4 pins over; worst u_tx_arb.g_landing[2].g_entry[0].entry[346]$_DFF_P_/D
                0.3327 ns (at most 0.32), u_tx_arb.g_landing[2].g_entry[1].entry[346]$_DFF_P_/D 0.3327 ns
   OPEN  ir           0 of 2 items passed, 1115 s
           fail drop/VDD: 6.6544 % (at most 2), 46.6 mV at u_slice0 (286.458, 430.926)
           fail drop/VSS: 7.1821 % (at most 2), 50.3 mV at u_slice3 (84.87, 90.222)
   FAIL  routing      6 of 7 items passed, 1421 s
           fail pending/*: nothing fails under the pending row top:routing: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail mel_slice: build/signoff/slice/report.json says FAIL
   OPEN  goals        5 of 7 items passed, 0 s
   figures: ... power_mw=289.5 period_ns=0.941 setup_slack_ns=0.016052 hold_slack_ns=0.006198 ...
   SIGNOFF FAIL top (not signed off): 24 passed; failed: routing, electrical, levels; open: ir, goals

Causes and fixes
----------------

Slew. The four pins are the three landing entries of one bit of ``u_slice2`` and one more. The slice output
``sp_tx_slots[325]`` feeds a kit delay cell (HB4), which the hold step had placed beside the slice pin at
(162.1, 182.0) um, while the three entries that it drives stand 44 um away at (163, 226). The weak delay cell
drove that wire to 0.333 ns at SS under the sign-off's extraction, against the flops' limit of 0.32 ns. The
flow's own extraction read it just under the limit. The hold step now places each delay cell at the middle of
the entries that it drives, so the slice's output buffer drives the long wire and the delay cell only the
short one (run t6). The same cell now stands at (184.1, 226.5), beside its entries' row, and its net is 20 um
long.

Routing and levels. Both fail on the project's own bookkeeping. The top now routes with no violation, so the
pending row ``top:routing`` is gone. The slice's report said FAIL because its record check asked for the
removal of the stale row ``slice:record``, which is gone too. The next slice run reads OPEN, on its outline
goals alone.

IR drop. The command was tried again at version 1.6d. It still draws each slice's current at the middle of
each of its M5 supply straps, and every worst point is a slice's middle. The drop is lower than in run ir3
(7.76% and 7.90%, on the top of the 24-entry slice). The slice's power fell only from 70.47 to 70.17 mW, and
the rest of the difference was not traced. The pending row ``top:ir`` stays, with these figures.

.. table:: Before and after the hold cells moved

   =============================================== ============== ==============
   figure                                          run t5         run t6
   =============================================== ============== ==============
   setup at SS, flow's final report                +11.8 ps       +10.2 ps
   hold at FF, flow's final report                 +7.1 ps        +8.3 ps
   hold cells                                      6,838          6,544
   padded slice outputs with exactly one cell      1,978 of 2,069 2,044 of 2,069
   placed cells (fill, taps and decaps aside)      28,257         28,329
   =============================================== ============== ==============

What went unchecked
-------------------

Run to6 judged the layout of run t5. The layout of run t6 is judged by the clean-checkout run of
``make signoff`` (run rel1), not by a run of its own.
