Receive store bound (bench case store_bound_runs)
=================================================

The receive store of each slice had 24 half-flit entries, the 16 that the specification derived and 8 that the
runs of b1 showed. Two faults were behind that figure. The decoder does not drain one request and one response
a cycle but one run a cycle, and under the arrival bound of the interface document as it stood no depth was
enough. The interface document now bounds each slice's arrivals in half-flits and decoder runs, a conforming
sender is proved to keep both parts, and the store has 30 entries, the depth that the new bound gives. Runs:
the twelve bench runs with the simulator, the store cases alone with the store probe, a copy of the RTL with
24 entries, and a property check of the transmit side.

Cause
-----

The decoder takes one run a cycle: the longest stretch of slots from its cursor, on into slots 1 and 2 of the
next released entry, with at most one request item and one response (specification, section Receive store
depth). An entry is freed when its last item is taken. The old bound counted requests and responses apart and
said nothing of their order. Half-flits of three compressed requests alternating with half-flits of three
responses kept one request and one response a cycle at two half-flits in three cycles, while the decoder freed
one entry in two cycles, so the store grew by 1/6 entry a cycle. Case ``store_bound_interface`` is such
traffic, and at 24 entries it kept every part of the old bound and still overflowed:

.. code-block:: text

   BENCH FAIL cycle 250 ring 58: slice 2 receive store full at an arrival (24 entries taken)
   BENCH FAIL cycle 7792 ring 1833: drain: slice 2 still waits for 0 slots, 78 requests, 192 responses

A trial copy with 48 entries overflowed too, 206 cycles into the burst. Replays made it worse: a replay with
the original spacing kept the old slot bound but delivered each header twice within one window.

Bound and proof
---------------

The interface document (section Data-link receive) now asks, for each slice and every window of *n* cycles, at
most n/2 + 3 header half-flits holding at most n + 45 runs, good, bad and replayed flits alike, and defines a
run exactly as the decoder takes it. The data-link layer must hold a replay until it fits.

Runs. The slots that a slice accepts at one edge fit in one run, and the receiver's count is never more than
the acceptance edges whose slots a window holds: at most 51 held at its start and n − 6 after (specification,
section Arrival bound).

Half-flits. This part was an argument in the draft of this record and is now a property check of the RTL:
``mel_fab_if``, ``mel_tx_pack`` and ``mel_tx_arb`` of the repository, read by Yosys (slang front end),
flattened and proved by SymbiYosys with ABC's PDR. The compressor's stages were reduced to their valid bits,
with the slot kind (full or compressed) a free input. The other three slices push freely into free landing
entries, and ``dl_tx_ready`` is free. A monitor follows the output register from slice 0's pop
(``sp_tx_credit[0]``) to its take and keeps the largest excess of any window ending now:

.. code-block:: systemverilog

   assign holds0 = sp_tx_credit[0] || held0;
   always_ff @(posedge clk) held0 <= !rst && holds0 && !(dl_tx_valid && dl_tx_ready);
   assign taken0 = dl_tx_valid && dl_tx_ready && holds0;
   assign next_excess = {1'b0, excess} + (taken0 ? 6'd2 : 6'd0);
   always_ff @(posedge clk)
     if (rst) excess <= '0;
     else if (next_excess == 6'd0) excess <= '0;
     else excess <= 5'(next_excess - 6'd1);
   always_comb if (!rst) assert (excess <= 6);

The clock gates were replaced by their clock for the check. The property's cone holds no gated register after
Yosys removed the rest (it keeps the packer's count, pointers, open count, credits and FIFO kind bits, the
readies, the valid stages, and the arbiter's occupancy, pointers, pending bits, rotation and output valid), so
the stand-in does not change the result.

.. code-block:: text

   limit 6    engine_0: Proved output 0 in frame 2 (converged).   DONE (PASS, rc=0)   28.6 s
   limit 5    failed assertion ... step 24                         DONE (FAIL, rc=2)
   limit 6, push on one credit (spoiled packer)                    DONE (FAIL)

The limit of 5 fails on a stall that fills the output register and the three landing entries: seven half-flits
of slice 0 leave in eight cycles, so the constant 3 of the draft is exact and the depth arithmetic stands. The
spoiled packer, which pushes a part-full half-flit on any credit, breaks the bound, so the two-credit rule is
what keeps it. The harness and its script are in ``formal/sender_bound``, and ``make prove-sender-bound`` runs them.

Depth
-----

.. table:: Depth from the bound (specification, section Receive store depth)

   ================================= ==========
   step                              figure
   ================================= ==========
   decoder backlog                   45 + 1 runs
   release to last item taken        47 cycles
   pins to entry freed               55 cycles
   arrivals of the stored entries    52 cycles
   half-flits in those cycles        52/2 + 3 = 29
   half-flit written at the edge     1
   depth                             30
   ================================= ==========

Cases
-----

``store_bound_runs`` drives slice 2 from a case file of 514 lines at the bound. It sets way 0 of two streams
with full addresses and sends a bad flit with the three behind it, replayed with their original spacing once
the replay fits. It then builds the decoder's backlog with half-flits of up to seven runs, one every two cycles,
until the runs are 45 ahead of the decoder's rate. Part-full half-flits of two runs follow, one every two
cycles for 70 cycles, shaped so that no run joins two of them. A burst of part-full half-flits of one run, back
to back, uses the half-flit limit, and its last two flits are bad. They are replayed with the original spacing
once they fit. The bench's own check sees the case at the bound on both parts and at no point beyond it:

.. code-block:: text

   case store_bound_runs from cycle 17347: 506 lines, 64 header half-flits, 175 headers expected
   beyond the rate of the arrival bound: sent 4 decoder runs and 0.5 half-flits, delivered 45 and 3.0
   receive store peaks: 27 27 28 27 entries

The store holds 25 entries while the backlog is held and peaks at 28 in the burst. With a copy of the RTL at
24 entries, outside the repository, the case alone overflows:

.. code-block:: text

   BENCH FAIL cycle 409 ring 96: slice 2 receive store full at an arrival (24 entries taken)
   BENCH FAIL 37 errors in test store_bound

Four half-flits were dropped, 28 requests then left wrong, decoded by a mirror that had missed updates, and
``STATUS.overflow`` was set. ``store_bound_sender``, the captured stream of a real sender, keeps the new bound
(41 runs, 3.0 half-flits) and peaks at 24. ``store_bound_interface`` stays as the spoiled input of the bench's
arrival check, which rejects it 37 cycles into the case (run by hand):

.. code-block:: text

   BENCH FAIL cycle 231 ring 54: data-link model delivered slice 2 more half-flits than the arrival bound allows
   BENCH FAIL cycle 322 ring 75: slice 2 receive store full at an arrival (30 entries taken)

It breaks the half-flit limit 24 times and the runs limit 3 times, and it still overflows 30 entries.

Bench changes
-------------

- One meter of runs and half-flits (``mel_run_meter``) checks the bound on what each slice sends at
  ``dl_tx_*`` and on what the data-link model delivers, replays and injected flits included, in every run. It
  replaces the slot bound and the per-class bound. The model starts a replay, and an injected flit, only when it
  fits, and holds the sender while replays leave no room. It takes a half-flit that breaks the bound by itself,
  so that the transmit check sees it. With the constants spoiled (runs 20, half-flits 2) burst seed 3 failed on
  the transmit check at cycle 255; the spoiled copy was not committed.
- ``store_depth_case`` of the ``errors`` run broke the new bound (two half-flits in three cycles). Its flits now
  come as soon as the bound allows, after nine half-flits of seven responses that build a backlog, and it fills
  each slice to 27 entries.
- A run given ``+case=NAME`` goes on into that case after its own part: ``errors`` into ``store_bound_runs`` and
  ``vectors`` into ``store_bound_sender``. ``+test=store_bound +case=NAME`` runs a case alone. The run lists in
  tb/runs.txt and both designs' plusargs hold the same twelve lines.

Results
-------

.. table:: Bench runs, simulator, RTL with 30 entries and the store probe (the same twelve pass without it)

   ===================================== ======= ================ ================ =============== ======
   run                                   cycles  sent runs, hf    delivered        store peak      result
   ===================================== ======= ================ ================ =============== ======
   workload seed 1                       12,206  2, 1.0           2, 1.0           4               pass
   b2b seed 2                            4,092   10, 0.5          10, 0.5          4               pass
   burst seed 3                          22,034  25, 3.0          25, 3.0          16              pass
   replay seed 7                         5,022   17, 1.5          45, 3.0          11              pass
   reset_mid seed 5                      4,487   8, 0.5           10, 0.5          4               pass
   reset_min seed 6                      8,986   7, 0.5           12, 0.5          4               pass
   crossing seed 7                       4,147   6, 0.5           6, 0.5           3               pass
   regs seed 8                           6,922   4, 0.5           4, 0.5           3               pass
   errors seed 9, store_bound_runs       18,928  4, 0.5           45, 3.0          28              pass
   vectors seed 10, store_bound_sender   4,276   2, 1.0           41, 3.0          24              pass
   random seed 11                        4,533   25, 1.0          45, 1.0          10              pass
   random_resets seed 12                 4,741   36, 1.5          45, 1.5          15              pass
   ===================================== ======= ================ ================ =============== ======

Verilator built the bench and passed ``errors``, ``vectors``, ``replay`` and ``burst``.
``signoff run signoff/top.toml --only design,bench`` passed design (14 of 14 items) and bench (16 of 16, the
twelve runs above among them), SIGNOFF PARTIAL because no other check was run.

.. table:: Before and after

   ============================== ======================== ========================
   figure                         24 entries               30 entries
   ============================== ======================== ========================
   ``store_bound_runs``           overflow, 4 half-flits   28, no overflow
   ``store_depth_case`` (errors)  overflow, slice 0        27, no overflow
   ``store_bound_sender``         24, no overflow          24, no overflow
   ``store_bound_interface``      overflow                 overflow, and rejected
                                                           by the arrival check
   store entry flops a slice      11,256                   14,070 (+2,814)
   store entry flops, four slices 45,024                   56,280 (+11,256)
   ============================== ======================== ========================

Slice outline
-------------

The 30-entry slice synthesizes to 48,201 cells with its eight SRAMs (run so5), and the floorplan's rule of 52%
starting utilization gives it the outline below. The top follows with its margins, channels and spine.

.. table:: Slice outline with 30 entries (runs so5 and t6)

   ======= ============= ============= =================== ==========================
   level   width         height        bounding box        basis
   ======= ============= ============= =================== ==========================
   slice   150.768 um    160.38 um     24,180 um2          48,201 cells and 8 SRAMs at
                                                           52% starting utilization
   top     371.52 um     521.10 um     193,599 um2         the slice's outline with the
                                                           margins, channels and spine
   ======= ============= ============= =================== ==========================

Both miss their outline goals in width and area, and the misses stay listed (``slice:goals``, ``top:goals``).

Not done or not checked
-----------------------

- The case is a constructed worst sequence, not a search. It peaks at 28 of the 30 that the arithmetic allows,
  and no sequence was found that takes 29 or 30.
- The runs part of the bound is proved by hand. The property check covers the half-flit part only, from a
  common reset of slice and arbiter, for slice 0 with the other slices free.
- The slice was not synthesized or laid out with 30 entries in this run. That was done in runs so4 and so5,
  whose figures stand above.
