Hold cells at the top (run t4)
==============================

The routed top of run to5 held 32,964 placed cells against the ceiling of 30,000. Of its 9,901 hold cells,
6,652 stood behind the slices' spine outputs (``sp_tx_slots`` and ``sp_tx_kind``), about 3.5 for each of the
1,876 pins, in chains of ``BUFx2`` and ``BUFx4`` ahead of the three landing entries that each pin feeds.

Cause
-----

The worst hold paths at FF run from a slice's transmit output register to its landing entries. From the
routed database of to5, with the functional constraints and the routed parasitics:

.. code-block:: text

   92.24 ^ clkbuf_leaf_0_clk/Y             100.87 ^ u_slice3/clk
  310.20 v u_slice3/sp_tx_slots[427]       (the view's clock-to-output, 209.3 ps, holds the slice's own tree)
  ...
  205.90 ^ clkbuf_leaf_4_clk/Y             235.45 ^ u_tx_arb.g_landing[3].g_entry[1].u_gate.u_icg/GCLK
  298.86 ^ u_tx_arb.g_landing[3].g_entry[1].entry[448]$_DFF_P_/CLK
   -6.20   clock reconvergence pessimism   (common point clkbuf_1_0_0_clk at 42.8 ps)

The slice's clock pin is reached after four buffers (101 ps) and its registers about 170 ps later inside it,
while a landing entry is clocked after nine levels of the top's tree, its entry's clock gate and three more
levels (299 ps). The entries are therefore clocked about 26 ps after the slice registers that launch into them,
and the two clock paths share only their first two levels. With 5% derate on the 230 and 250 ps that they do
not share, flat timing at FF costs another 24 ps, which the top's flow constraints give back as the 35 ps hold
share at each slice pin (specification, section Port budgets). Each spine output therefore needed 30 to 40 ps
(median 37.3 ps), and the repair built that from plain buffers of 12 to 20 ps each.

Options at the clock structure were weighed against the sign-off's port skew. The landing entries are 5,628 of
the top's 6,564 registers, so they set the mean clock arrival from which every port budget counts. Clocking
them early moves that mean with them, and the data-link port registers then stand late by about the same time;
run t3's trial of two tree levels earlier raised the hold cells to 13,900. A branch for each slice's entries
from its own clock pin moves the common point to about 92 ps, but the entries must still arrive near the mean,
so about 200 ps of their path stays unshared and the derate gap falls only from 24 to 18 ps.

Fix
---

The clock tree stage (flow/top/cts.tcl, flow/top/hold.tcl) now pads each slice output that misses hold with
one of the kit's delay cells (``HB1xp67`` to ``HB4xp67``, 15 to 38 ps at FF), placed at the pin before the net
fans out to its entries and chosen by the pin's hold slack against the margin of 6 ps. The cells are freed
only for that step and barred again before the repair that follows. The repair then adds plain buffers only
where one delay cell is not enough.

Results
-------

.. table:: Before and after, both on the slice of run so3

   ========================================= =============== ===============
   figure                                    to5             t4
   ========================================= =============== ===============
   placed cells (without taps and fill)      32,964          28,324
   hold cells                                9,901           5,255
   of them delay cells at slice outputs      0               2,003
   slice outputs with hold cells             1,876           2,006
   outputs with one hold cell                none            1,895
   outputs with two to eight                 1,876           111
   top setup, sign-off ``slack`` (SS)        +21.6 ps        +29.2 ps
   top hold, sign-off ``slack`` (FF)         +9.0 ps         +8.3 ps
   flat setup, func SS                       +21.5 ps        +42.1 ps
   flat hold, func FF                        +0.6 ps         +7.8 ps
   port skew and clock slew (``clocks``)     pass            pass
   ========================================= =============== ===============

Run t4 is ``make top-gds`` from the placement of to5 with the pads, then ``signoff run signoff/top.toml
--only slack,clocks,electrical,power,ir`` and ``make flat-timing`` on it. The other 3,252 hold cells stand on
the data-link receive inputs (behind the input port buffers) and on the broadcast into the slices' receive
pins, which are not slice outputs.

Flat against top hold on the receive inputs
-------------------------------------------

In run f2 the flat reading of ``dl_rx_data[409]`` at FF was +0.65 ps, where the top's own analysis of the same
database gives +13.2 ps and the sign-off +9.0 ps. The input budgets count from the register nearest the mean
clock arrival. In the flat netlist that mean takes in the four slices' registers, so the reference is a slice
register whose early arrival is 245.9 ps, against 251.8 ps for the top register that serves as reference in the
top alone: 5.9 ps of the difference. The capture clock at ``u_rx_bcast.input_slots[345]`` reads 290.9 ps flat
against 284.7 ps in the top's own session, from the parasitics that each analysis extracts: 6.2 ps more. With the
pads the least flat hold is +7.8 ps and the sign-off's +8.3 ps.

Not done
--------

111 slice outputs still carry two to eight hold cells, because their need exceeds the largest delay cell; the
target of one cell a pin is met for 1,895 of 2,006 padded outputs. The capture-clock difference between the
two extractions was read, not traced to individual wires.
