Run t5: the top of the 30-entry slice, and the arbiter's mux kept in two levels
================================================================================

Cause
-----

The top built on the 30-entry slice did not route (pending row ``top:routing``): global routing overflowed at
the receive pins and detailed routing left 335 shorts. A wider receive region, a broadcast region beside
``u_slice2``, a lower net weight for timing, and placement without timing were tried in this run and did not
help. Four other draws of the placer's seed gave the same result. Two swaps then isolated the cause. The old
slice on a die widened by the same 33.7 um placed and routed well, and so did the new slice placed with the
top netlist that synthesis had made against the old slice's timing view. The floorplan and the slice were
therefore not the cause. The cause was the top netlist, which changes with the slice's view.

In the RTL, each landing FIFO selects its head entry by its own read pointer, and the grant then selects
one of the four heads. Synthesis merged both levels into one flat AND-OR over all twelve entries, with the
select of each entry equal to ``grant[k] & read_ptr[k][i]``. Which entries share a gate then follows the
slack at synthesis. Against the new slice's view, many gates took entries of two different slices, for
example ``OA331`` cells over entries of ``g_landing[3]`` and ``g_landing[1]``, whose FIFOs stand 250 um apart
along the spine. Each such gate pulls wires from both FIFOs. Timing-driven placement then spread those gates
and their select buffers along the spine (placed wire 1.06 million um against 0.87 million), and the
buffers of the repair took the vertical tracks at the receive pins.

Fix
---

``head`` in ``mel_tx_arb`` carries the ``keep`` attribute. Synthesis now builds each FIFO's read mux from its
own three entries (one ``OA332`` and an inverter per bit, placed beside the entries) and the 4:1 grant mux
from the four heads near the output register, as the RTL states. The logic is unchanged. The netlist grows
from 13,654 to 14,590 cells, by the inverters on the kept heads.

.. code-block:: text

   before  _12014_ = OA331x1  g_landing[3].g_entry[0].entry[100], g_landing[3].g_entry[2].entry[100],
                              _12013_ = OA22x2 g_landing[1].g_entry[0].entry[100], g_landing[1].g_entry[2]...
   after   u_tx_arb.head[1507] = INVx1 (OA332x1 g_landing[3].g_entry[0..2].entry[100])
           u_tx_arb.head[100]  = INVx1 (OA332x1 g_landing[0].g_entry[0..2].entry[100])

Results
-------

All at eight threads but the swaps, which ran at six while other work shared the machine. Global routing's
figures are those before its repair, then after it.

.. table:: Placement and global routing of the top

   =============================================== ============ =========== ================= ===============
   run                                             placed wire  first       setup at global   detailed
                                                   (um)         overflow    route (ps)        route
   =============================================== ============ =========== ================= ===============
   30-entry slice, flat mux (before)               1,054,569    209,271     -244 / -93        335 shorts
                                                                                               left
   same, seeds 2 to 5                              1,041,355 to (not run)
                                                   1,050,948
   same, receive region with inverters             1,063,741    209,959     -231 / -98        956 left at
                                                                                               iteration 7,
                                                                                               stopped
   same, placement without timing                  950,260      253,971     (stopped)
   same, net weight cap 2                          1,056,007    200,241     (stopped)
   same, broadcast region                          1,082,794    153,368     stopped at global
                                                                            routing, GRT-0116
   24-entry slice, die widened 33.7 um             877,841      80,668      -69 / +1.6
   30-entry LEF, 24-entry timing view              869,940      73,267      -77 / +17.0
   30-entry slice, netlist synthesized against     881,025      63,462      -56 / -18         0 violations
   the 24-entry view
   30-entry slice, kept heads (after)              737,877      65,509      -39 / +9.2        0 violations
   =============================================== ============ =========== ================= ===============

With the kept heads, placement reads -145 ps against ideal clocks before repair (-269 with the flat mux), and
the top's registers are clocked 448 ps down the tree at SS (486 with the flat mux). The figures of the whole
top from this layout are in the records of its sign-off and flat timing.

What failed or went unchecked
-----------------------------

The swaps that isolated the cause were stopped once they had global routing, and their databases were not
kept. The seed draws were judged by placed wire alone.
