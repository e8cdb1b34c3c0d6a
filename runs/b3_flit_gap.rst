Consecutive half-flits (bench case store_flit_gap)
==================================================

A flit whose second half-flit arrived several cycles after its first kept the arrival bound and still
overflowed the receive store of 30 entries (design review, finding R16). The fix is a rule of the interface,
not a deeper store. The data-link layer must deliver a flit's second half-flit in the cycle after its first,
and the RTL is unchanged. The testbench now checks the rule at ``dl_rx_*`` in every run, and its data-link
model no longer leaves a cycle between the halves. The same record closes finding R19, the definition of a
full-address pair in the run count.

Cause
-----

The first step of the depth table (specification, section Receive store depth) takes a flit's runs to be
released 8 cycles after its first half reached the pins. With a gap of g cycles between the halves, the first
half's runs, up to seven, wait g cycles longer for their verdict, while the arrival bound counts those cycles
as drain time. The worked case has a first half of seven responses on slice 2 and its second half 8 cycles
later, then a backlog of runs built up to the limit, 40 part-full half-flits of two runs and a burst of six
half-flits of one run. It delivers 114 cycles of half-flits and stays at the bound (45 runs and 3.0
half-flits beyond the rate). By the count of finding R16, about 52 runs queue against the 46 of the table,
and the store overflows. The same construction without the gap peaks at 27 entries and passes.

Fix
---

The interface document (section Data-link receive) states the rule beside the arrival bound. Once a flit's
first half-flit has arrived, its second half-flit, header or payload, must arrive in the next cycle, and
replays keep the rule too. A flit crosses the link as one unit at one half-flit a cycle, so a data-link
layer that forwards half-flits as they arrive meets the rule. The slice does not check the rule. A break can fill the store, and the half-flit
that finds it full is dropped and sets ``STATUS.overflow``. The specification gives the reason in place of the
paragraph that said a gap did not grow the count, and the integration guide lists the rule among the data-link
block's obligations.

R19. The run definition of the interface document skipped empty slots before it formed pairs, so a first slot,
an empty slot and a second slot counted as one request item. A pair is now a first slot directly followed by
its second slot in the same half-flit, and empty slots are not skipped inside it. The decoder (``pair_start``
in ``mel_rx_decode``) and the bench's run meter already counted so. The meter was run by hand, outside the
repository, on eight slot patterns of slice 2 (F a first slot, S a second slot, a dot an empty slot). Each
gave the expected count, among them 2 runs for ``F . S . . . .`` and 4 for ``F . S F . S .``, and the old
wording's count of 1 for ``F . S . . . .`` was reported as a mismatch.

Bench changes
-------------

- The data-link model closes an open flit in the next cycle, with the half-flit that the slice offers or with
  a payload half-flit. Before, ``test_random`` set ``intra_gap_percent`` to 10 and the model could leave the
  flit open while the slice had nothing to send, and a replay copied that gap. The option and the flit's
  ``half_gap`` are removed, a replay sends its second half in the next cycle, and a flit left open when an
  injection starts is closed first. The option took a random draw in every cycle in which a flit waited for
  its second half, so the stimulus of several runs differs from run b2.
- A check at ``dl_rx_*`` (``rx_flit_check``) reports a BENCH FAIL line in the cycle after a first half-flit
  when no second half-flit arrives then, unless ``dl_rx_enable`` is low in that cycle.
- ``tests/cases/store_flit_gap.hex`` holds the worked case of R16 in the format of the other store cases. It is
  the spoiled input of the check and is run by hand only (``+test=store_bound +case=store_flit_gap``). The run
  list in tb/runs.txt is unchanged.

Spoiled inputs
--------------

The case alone, with the store probe (``-DMEL_TB_STORE_PROBE``), seed 9. The case starts at cycle 191 and its
first half-flit is delivered at 192, so the check fires once, in the first cycle of the gap:

.. code-block:: text

   BENCH FAIL cycle 193 ring 44: dl_rx: the second half of a flit does not follow its first in the next cycle
   BENCH FAIL cycle 304 ring 70: slice 2 receive store full at an arrival (30 entries taken)
   BENCH FAIL cycle 362 ring 84: fab2_rx_rsp_hdr 000000009999, expected 000000009898
   BENCH FAIL cycle 363 ring 84: fab2_rx_rsp_hdr 000000009a9a, expected 000000009999
   BENCH FAIL cycle 3427 ring 805: drain: link holds 0 half-flits, 0 verdicts, 0 flits for replay, replay 0 0
   BENCH FAIL cycle 3427 ring 805: drain: slice 2 still waits for 0 slots, 0 requests, 1 responses
   case store_flit_gap from cycle 191: 388 lines, 56 header half-flits, 154 headers expected
   BENCH FAIL cycle 4140 ring 973: register 0301 reads 00000001, expected 00000000
   BENCH FAIL cycle 7617 ring 1791: drain: link holds 0 half-flits, 0 verdicts, 0 flits for replay, replay 0 0
   BENCH FAIL cycle 7617 ring 1791: drain: slice 2 still waits for 0 slots, 0 requests, 1 responses
   beyond the rate of the arrival bound: sent 0 decoder runs and 0.0 half-flits, delivered 45 and 3.0
   BENCH FAIL 9 errors in test store_bound

The other lines follow from the overflow: one half-flit is dropped, two responses leave wrong, slice 2 still
waits for one response at both drains and ``STATUS.overflow`` reads 1. Without the probe the same lines
appear, less the store line (8 errors). The twin without the gap passes with a peak of 27 entries.
``store_bound_runs``, ``store_bound_sender`` and ``store_bound_interface`` alone give no line of the new
check. ``store_bound_interface`` still fails the arrival check, as in run b2.

A copy of the previous bench with the new check added, and its model unchanged, fails both random runs on the
check alone: 31 lines in ``random`` seed 11 (the first at cycle 657) and 21 in ``random_resets`` seed 12 (the
first at cycle 537). That copy was not committed.

Results
-------

.. table:: Bench runs, simulator, RTL with 30 entries and the store probe

   ===================================== ======= ================ ================ =============== ======
   run                                   cycles  sent runs, hf    delivered        store peak      result
   ===================================== ======= ================ ================ =============== ======
   workload seed 1                       12,206  2, 1.0           2, 1.0           4               pass
   b2b seed 2                            4,092   12, 0.5          12, 0.5          5               pass
   burst seed 3                          22,034  25, 3.0          25, 3.0          16              pass
   replay seed 7                         5,009   12, 1.5          45, 3.0          9               pass
   reset_mid seed 5                      4,330   7, 0.5           11, 1.0          3               pass
   reset_min seed 6                      8,986   7, 0.5           12, 0.5          4               pass
   crossing seed 7                       4,147   6, 0.5           6, 0.5           3               pass
   regs seed 8                           6,922   4, 0.5           4, 0.5           3               pass
   errors seed 9, store_bound_runs       18,928  4, 0.5           45, 3.0          28              pass
   vectors seed 10, store_bound_sender   4,276   2, 1.0           41, 3.0          24              pass
   random seed 11                        4,516   31, 0.5          45, 1.0          10              pass
   random_resets seed 12                 4,469   34, 0.5          45, 1.0          8               pass
   ===================================== ======= ================ ================ =============== ======

None of the twelve gives a line of the new check. The sign-off command ran the same twelve in Verilator for
each level:

.. code-block:: text

   signoff run signoff/top.toml -j 4 --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 68 s
   SIGNOFF PARTIAL top (not signed off): 3 passed

   signoff run signoff/slice.toml -j 4 --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        15 of 15 items passed, 59 s
   SIGNOFF PARTIAL slice (not signed off): 3 passed

.. table:: Before and after

   ================================== ============================ ============================
   figure                             before                       after
   ================================== ============================ ============================
   ``store_flit_gap``, 30 entries     overflow, not detected at    overflow, rejected by the
                                      ``dl_rx``                    check of consecutive halves
   gaps left by the data-link model   in ``random`` and            none
                                      ``random_resets``
   run count of ``F . S``             1 (interface), 2 (decoder    2 everywhere
                                      and bench)
   receive store depth                30                           30
   ================================== ============================ ============================

Not done or not checked
-----------------------

- Mutants and coverage were not run (too long for this change), so the Makefile's bench target was not run in
  full. No other sign-off check was run.
- The slice has no check of the rule. A data-link layer that breaks it is seen only when the store overflows.
- The run figures of b2b, replay, reset_mid, random and random_resets differ from run b2 because their
  stimulus changed, not because the design did.
- The meter's patterns were run by hand and are not part of the bench.
