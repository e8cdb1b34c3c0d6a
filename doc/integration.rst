Melaleuca-TLP integration notes
===============================

Melaleuca-TLP is delivered as one hard block, ``mel_top``, which holds four
placements of the hardened slice ``mel_slice`` and the spine between them. Its
outline is an L whose notch, at the southeast corner, is left for the port's
data-link and FEC block. The ports, formats, registers and resets are defined
in the interface document. Sizes, budgets, clock targets, the power grid and
the scan chains are derived in the specification.

Every measured figure below names its run. The figures are of run rel3, a run
of ``make signoff`` on a clean checkout of commit 786a35f, which built both
levels from RTL. Power and IR drop come from the sign-off of each level in
that run. At the top, the sign-off's IR check reads 6.65% on VDD and 7.18% on
VSS in the command's own model, which is listed as a fault of the command
(section Power), and the project's own check reads 11.1 mV (1.58%) on VDD and
11.7 mV (1.67%) on VSS against 14 mV.

.. list-table:: Parts of run rel3 behind the figures
   :header-rows: 1
   :widths: 14 8 48 30

   * - part
     - level
     - what it is
     - figures taken from it
   * - slice sign-off
     - slice
     - sign-off of the 30-entry slice as built in the run. Not signed off:
       the outline goals fail (150.77 um wide and 24,180 um2 against
       133.92 um and 21,478 um2). Every other check passes. Every slice
       figure below equals that of run so5.
     - slice outline, power, IR drop, clock arrival and port skew, and the
       slice's LEF and stitch report
   * - top flow
     - top
     - routed top on that slice, with the flow's reports of the floorplan,
       grid, scan stitch and finish stages. An ECO stage between routing and
       finish repaired the 4 setup endpoints that routing left (worst
       −5.1 ps at SS), with 5 buffers inserted, 32 cells resized and
       105 nets routed again.
     - top outline, pins, placements, bumps, clock balance, top scan chains
   * - top sign-off
     - top
     - sign-off of that top. Timing passes at every mode and corner (setup
       +17.1 ps at SS, hold +8.1 ps at FF). Not signed off: the IR drop in
       the command's model, the outline goals, and the levels check, which
       is open because the slice is.
     - power of the top's own cells, top IR drop in the command's model
   * - flat timing
     - both
     - both netlists with the sign-off's extracted parasitics, at SS and FF
       in functional and shift modes
     - margins against the slice's port budgets, skew of the port registers
   * - top IR drop
     - top
     - the project's own IR-drop check on the routed top
     - top IR drop in the project's model

Placement beside the data-link block
------------------------------------

The block is 371.52 by 521.10 um (run rel3). The notch is 160.76 by 340.61 um,
28.3% of the bounding box, which leaves 138,844 um2 for the L. Its inner
corner stands at (210.762, 340.605) um. The outline is wider than the goal
stated at RTL freeze (specification, section RTL freeze and outline), because
the slice grew with the deeper receive store.

The notch is outside the block. It is an obstruction on every layer of the
block's abstract and carries none of its power grid, so the data-link block
brings its own grid and its own connection to the bumps. Its pins must face
the block's pins on the notch's two inner edges, near the inner corner
(section Top pins). Every data-link port of the block is registered beside its
pin.

Top pins
--------

Pins stand two tracks (0.096 um) apart within each group and reach 0.3 um
into the die. Positions are pin centres along the edge, from run rel3's
floorplan.

.. list-table:: Top pins by edge (run rel3)
   :header-rows: 1
   :widths: 16 7 20 57

   * - edge
     - layer
     - span (um)
     - ports, in order
   * - west, x = 0
     - M4
     - y 437.10 to 507.13
     - ``fab1_*``, each on the track of the ``u_slice1`` pin that it feeds,
       so in the slice's order
   * - west, x = 0
     - M4
     - y 184.38 to 254.41
     - ``fab2_*``, in ``u_slice2``'s mirrored order
   * - west, x = 0
     - M4
     - y 96.40 to 166.43
     - ``fab3_*``, in ``u_slice3``'s order
   * - west, x = 0
     - M4
     - y 20.51 to 500.65
     - ``scan_in[31:8]`` and ``scan_out[31:8]``, each at the height of its
       slice pin
   * - north, y = 521.10
     - M5
     - x 340.86 to 370.52
     - ``fab0_*`` and ``scan_in[7:0]``, ``scan_out[7:0]`` above ``u_slice0``,
       packed at the east end with the lowest slice pin eastmost
       (``scan_out[0]``) and ``fab0_rx_rsp_valid`` westmost
   * - north, y = 521.10
     - M5
     - x 178.67 to 192.73
     - centred on the spine, west to east: ``ring_in_data[0]`` to ``[63]``,
       ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``ring_node_id[0]``
       to ``[5]``, ``ring_out_data[0]`` to ``[63]``, ``ring_out_valid``,
       ``scan_en``, ``scan_in[32]`` to ``[35]``, ``scan_out[32]`` to ``[35]``
   * - notch north, y = 340.605
     - M5
     - x 211.74 to 260.99
     - from the inner corner eastwards: ``dl_tx_valid``, ``dl_tx_ready``,
       ``dl_tx_data[0]`` to ``[511]``
   * - notch west, x = 210.762
     - M4
     - y 339.61 to 289.69
     - from the inner corner southwards: ``clk``, ``rst_n``, then four tracks
       on ``dl_rx_valid``, ``dl_rx_hdr``, ``dl_rx_last``,
       ``dl_rx_verdict_valid``, ``dl_rx_verdict_good``, ``dl_rx_enable``,
       ``dl_rx_data[0]`` to ``[511]``

The top holds no register on the fabric ports. Each passes through one buffer
in the 10 um margin between the die edge and its slice pin. The nets of
``u_slice0`` take the 10 um channel between that slice and the die's east
edge to the north edge (specification, section Margins and channels).

Slice pin plan
--------------

The slice is 150.768 by 160.38 um (run rel3). Its signal pins are on M4,
0.24 um long, with the fabric pins 0.24 um apart and the spine pins 0.144 um
apart. Its supply pins are M5 straps, 28 a rail. The table gives the pins of
the slice's LEF, with y counted from the slice's south edge in orientation R0.

.. list-table:: Slice pins in R0 (LEF of the slice of run rel3)
   :header-rows: 1
   :widths: 10 22 68

   * - edge
     - y (um)
     - pins, north to south
   * - west
     - 156.40 to 144.97
     - ``fab_rx_rsp_valid``, ``fab_rx_rsp_hdr[0]`` to ``[47]``
   * - west
     - 144.73 to 121.88
     - ``fab_rx_req_valid``, ``fab_rx_req_hdr[0]`` to ``[95]``
   * - west
     - 120.88 to 98.12
     - ``fab_req_hdr[95]`` to ``[0]``, ``fab_req_valid``, ``fab_req_ready``
   * - west
     - 97.88 to 86.36
     - ``fab_rsp_hdr[47]`` to ``[0]``, ``fab_rsp_valid``, ``fab_rsp_ready``
   * - west
     - 80.17
     - ``scan_en``
   * - west
     - 149.92 to 10.48
     - ``scan_in[k]``, with ``scan_out[k]`` 1.0 um below it, for chain *k* from
       7 down to 0, one eighth of the core (19.78 um) apart. Chains 4 to 7
       stand among the fabric pins.
   * - east
     - 156.40 to 88.09
     - ``sp_tx_slots[447]`` to ``[0]``, ``sp_tx_kind[20]`` to ``[0]``
   * - east
     - 87.95 to 81.71
     - ``sp_tx_valid``, ``sp_tx_credit``, ``sp_cfg_valid``, ``sp_cfg_write``,
       ``sp_cfg_addr[7]`` to ``[0]``, ``sp_cfg_wdata[31]`` to ``[0]``
   * - east
     - 80.17 and 79.98
     - ``clk``, ``rst_n``
   * - east
     - 78.68 to 73.36
     - ``sp_cfg_ack``, ``sp_cfg_rdata[0]`` to ``[31]``,
       ``sp_rx_verdict_valid``, ``sp_rx_verdict_good``, ``sp_rx_flit_end``,
       ``sp_rx_valid``
   * - east
     - 73.21 to 4.00
     - ``sp_rx_kind[0]`` to ``[20]``, ``sp_rx_slots[0]`` to ``[447]``

The transmit half of the spine edge and the receive half are each ordered
outward from ``clk``, so a slice mirrored north to south keeps its control
bits beside the clock pin. The orientations come from the top's layout
settings.

.. list-table:: Placements (run rel3)
   :header-rows: 1
   :widths: 11 11 20 58

   * - placement
     - orientation
     - origin (um)
     - pins
   * - ``u_slice1``
     - R0 (N)
     - (9.990, 350.736)
     - as in the LEF. Fabric pins face the die's west edge, spine pins face
       the spine.
   * - ``u_slice2``
     - MX (FS)
     - (9.990, 180.396)
     - order reversed north to south. The fabric receive outputs are
       southmost, and the transmit half of the spine pins is the southern
       half.
   * - ``u_slice3``
     - R0 (N)
     - (9.990, 10.032)
     - as in the LEF
   * - ``u_slice0``
     - MY (FN)
     - (210.762, 350.736)
     - east and west swapped, north to south order kept. Fabric pins face the
       channel at the die's east edge, spine pins face the spine.

Port budgets
------------

A budget is the share of the cycle that a port leaves to the logic and wires
outside it. It counts from the mean clock arrival at the registers of the
port's clock, the late share for setup and the early share for hold. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The
timing views are written without the input drivers, so the clock pin's driver
stays out of their arcs.

.. list-table:: Top port budgets (the top's constraints and sign-off configuration)
   :header-rows: 1
   :widths: 40 14 16 14 16

   * - ports
     - clock
     - late share
     - early share
     - shift mode
   * - ``dl_tx_*`` and ``dl_rx_*``, ``dl_rx_enable`` included
     - ``clk``
     - 330 ps
     - 0 ps
     - 3.0 ns
   * - ``fab0_*`` to ``fab3_*``
     - ``clk``
     - 470 ps
     - 0 ps
     - 3.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.8 ns
     - 0 ns
     - 3.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 35 ``ring_clk``
     - 330 ps
     - 0 ps
     - 3.0 ns

Shift mode gives every port 30% of its 10 ns period. ``rst_n``,
``ring_rst_n`` and ``ring_node_id`` have no budget (section Resets and the
link).

The slice has one set of budgets for all four placements, derived for the
worst of them (specification, section Port budgets). The last two columns are
the least margin of any placement against these budgets in the flat timing of
run rel3, late at SS and early at FF, which is where each group is tightest.

.. list-table:: Slice port budgets (the slice's constraints and sign-off configuration)
   :header-rows: 1
   :widths: 18 30 8 8 8 12 8 8

   * - group
     - ports
     - late share (ps)
     - early share (ps)
     - drive or load
     - ports of a placement
     - late margin (ps), rel3
     - early margin (ps), rel3
   * - fabric in
     - ``fab_req_valid``, ``fab_req_hdr``, ``fab_rsp_valid``, ``fab_rsp_hdr``
     - 560
     - 0
     - BUFx4
     - 146
     - 15.9
     - 15.5
   * - fabric out
     - ``fab_req_ready``, ``fab_rsp_ready``, ``fab_rx_*``
     - 560
     - 0
     - 4 fF
     - 148
     - 33.3
     - 31.0
   * - spine transmit
     - ``sp_tx_valid``, ``sp_tx_kind``, ``sp_tx_slots``
     - 450
     - 0
     - 4 fF
     - 470
     - 127.8
     - 37.6
   * - spine receive
     - ``sp_rx_valid``, ``sp_rx_flit_end``, ``sp_rx_kind``, ``sp_rx_slots``
     - 450
     - 0
     - BUFx4
     - 471
     - 16.0
     - 42.7
   * - verdict
     - ``sp_rx_verdict_valid``, ``sp_rx_verdict_good``
     - 450
     - 0
     - BUFx4
     - 2
     - 69.9
     - 76.6
   * - credit
     - ``sp_tx_credit``
     - 450
     - 0
     - BUFx4
     - 1
     - 280.9
     - 48.1
   * - register bus
     - ``sp_cfg_valid``, ``sp_cfg_write``, ``sp_cfg_addr``, ``sp_cfg_wdata``
       in, ``sp_cfg_ack``, ``sp_cfg_rdata`` out
     - 450
     - 0
     - BUFx4 in, 4 fF out
     - 42 in, 33 out
     - 40.0
     - 43.4
   * - reset
     - ``rst_n``, registered in the top
     - 450
     - 0
     - BUFx4
     - 1
     - 146.7
     - 57.3
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 560
     - 0
     - BUFx4 in, 4 fF out
     - 9 in, 8 out
     - 110.3
     - 18.2

The slice keeps 941 − 30 − 560 = 351 ps of the cycle on a fabric or scan path
and 461 ps on a spine path. Functional mode holds ``scan_en`` at 0, and
``sp_cfg_wdata[31:3]`` are not read, so neither is timed there. The flat
timing checks the budgets in functional mode only. None of the 5,204 slice
pins that it times in run rel3 misses its budget, at SS or at FF.

Clocks
------

``clk`` is the 1.0625 GHz word clock of the data-link side (0.941 ns) and
enters at the notch's west edge. ``ring_clk`` is the 250 MHz ring clock,
asynchronous to ``clk``, and enters at the north edge by the ring ports. In
shift mode both run at 100 MHz. The block's timing view gives the latency from
each clock port to the registers, and the chip's clock tree must deliver
``clk`` to the data-link block and to this block so that the port budgets
hold, counted from the mean arrival at this block's registers.

The top's registers are balanced to the slices' registers, so that the mean
arrival is one figure for both levels. ``ring_clk`` has a small tree of its
own at the spine's north end and is not balanced to ``clk``.

.. list-table:: Clock insertion and skew
   :header-rows: 1
   :widths: 40 18 28 14

   * - figure
     - target (specification, section Clocking)
     - measured
     - run
   * - ``clk`` port to the slice clock pins, SS
     - 150 ps, all four within 10 ps
     - 171.9 to 177.6 ps, 5.7 ps apart
     - rel3, flow
   * - the same at FF
     -
     - 108.2 to 114.0 ps, 5.8 ps apart
     - rel3, flow
   * - slice clock pin to the slice's port registers, mean at SS
     - 250 ps (estimate)
     - 253.1 ps (TT 192.9 ps, FF 159.5 ps)
     - rel3, slice sign-off
   * - ``clk`` port to the top's registers, mean at SS
     - 400 ps
     - 424.0 ps
     - rel3, flow
   * - the same at FF
     -
     - 266.2 ps
     - rel3, flow
   * - mean of each slice's registers against the top's, SS
     - equal
     - −6.2 to −3.7 ps
     - rel3, flow
   * - the same at FF
     - equal
     - +0.9 to +9.8 ps
     - rel3, flow
   * - port registers inside the slice against their mean
     - at most 47.05 ps (sign-off)
     - 11.7 ps at SS, 9.1 ps at TT, 9.8 ps at FF
     - rel3, slice sign-off
   * - mean of each placement's port registers against the flat mean arrival
     - at most 10 ps (flat timing)
     - −8.0 to −1.6 ps at SS, −7.8 to +5.0 ps at FF
     - rel3, flat timing
   * - ``clk`` rising at the top's registers, both corners, early to late
     -
     - 236.7 to 476.9 ps
     - rel3, flow
   * - ``ring_clk`` rising at its registers, early to late
     -
     - 48.5 to 102.1 ps
     - rel3, flow

The flow's slice figures are the arrival at each slice's clock pin plus the
insertion that the slice's timing view gives at that pin (220.0 to 270.3 ps at
SS). The skew report of the finish stage counts the slice clock pins as sinks,
so its ``clk`` figure (309.1 ps of setup skew) is not a skew between
registers. Its ``ring_clk`` setup skew is 92.2 ps with the 30 ps of
uncertainty. Flat timing measures the port registers themselves, and it puts
the four slice clock pins 5.3 ps apart at SS and 8.0 ps at FF, against the
flow's 5.7 and 5.8 ps.

Both clocks must run whenever a reset is asserted, because no register of the
block has an asynchronous reset. A core reset also needs ``ring_clk``, since
the ring side must see it.

Resets and the link
-------------------

.. list-table:: Resets (interface document and specification, sections Resets)
   :header-rows: 1
   :widths: 14 14 22 50

   * - reset
     - domain
     - minimum low time
     - effect
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles and 8 ``ring_clk`` cycles
     - core reset, which is a link reset. ``dl_rx_enable`` and the readies
       fall and rise at the edges that the interface document gives, and
       every slice is out of reset within 6 cycles after ``rst_n`` rises.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles
     - clears the ring node and the ring side of the crossing. The core runs
       on.

The minimum lengths hold while the ``ring_clk`` period is at least 11/6 of
the ``clk`` period, as it is at 250 MHz and 1.0625 GHz.

Both resets are asynchronous and active low, and may be asserted in either
order and with any overlap. Each passes a two-stage synchronizer in its own
domain. The block bounds each reset from its pin to that synchronizer to one
period of its clock and checks no hold there, so the chip need not time
either edge to the clock. From power-up both clocks must run for each reset's
minimum length.

A core reset is a link reset. ``dl_rx_enable`` falls, and the data-link block
must then deliver no half-flit and no verdict and acknowledge nothing to its
partner, treat the fall as a link reset so that the link partner resets its
transmit cache, and restart delivery with the first half of a whole flit once
``dl_rx_enable`` rises.

The data-link block must also keep to the receive rules of the interface
document (section Data-link receive):

- the delivery order of half-flits and the fixed delay of each verdict,
- the second half-flit of every flit, header or payload, delivered in the
  cycle after its first, replays included,
- the arrival bound for each slice, in half-flits and decoder runs, counted
  over good and bad flits and replayed copies together.

The slice checks neither of the last two. A break of either can fill the
receive store, with the outcome and the recovery that the interface document
gives (section Data-link receive).

The link partner's own traffic keeps the arrival bound when the partner is
another Melaleuca-TLP port whose data-link layer forwards half-flits as they
are sent, because its transmit side keeps the bound (specification, section
Arrival bound). Replays are the data-link block's part. A replayed flit counts
a second time, so the block must hold a replay, and the new half-flits behind
it, until they fit. A data-link layer that starts a replay before it fits,
or gathers half-flits and sends them closer together than they were produced,
can break the bound. Pairing each half-flit taken at ``dl_tx_*`` with the one
taken in the next cycle, or with a payload half-flit when none is taken then,
keeps the spacing at which the half-flits were produced.

Configuration ring
------------------

The ring enters and leaves at the north end of the spine on ``ring_in_valid``,
``ring_in_data[63:0]``, ``ring_out_valid`` and ``ring_out_data[63:0]``, all
in the ``ring_clk`` domain with the 1.8 ns budget above. A packet that is not
a request for this node leaves at the ``ring_clk`` edge after the one that
samples it (interface document, section Configuration ring).
``ring_node_id[5:0]`` is a static strap, bounded only loosely to one
``ring_clk`` period. The ring master must send one access at a time and wait
for its reply (interface document, section Configuration ring). The block
answers during a core reset too, with status 1, so no access waits for ever.

Power
-----

The block has two rails, VDD and VSS, fed from bumps on M9 over the L. The
slices present M5 supply straps, and the top's grid runs on M8 and M9 with via
stacks down to them. The block's IR-drop limit counts from the bumps inward,
so the drop in the package and the bumps themselves comes on top of it.

.. list-table:: Bump array (run rel3, grid stage)
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - grid
     - 40 um square, VDD and VSS alternating like a checkerboard
   * - pads
     - 16 by 16 um on M9
   * - anchor
     - the notch's inner corner, with a column at x = 200.762 um just west of
       the notch and a row at y = 350.605 um just above it
   * - bumps
     - 85, of which 43 VDD and 42 VSS: five rows of nine above the notch
       (y 350.605 to 510.605 um) and eight rows of five beside it
       (y 30.605 to 310.605 um), in columns from x = 40.762 to 360.762 um
   * - feed points
     - six a bump, three along each of the two straps of its rail under the
       pad: 258 on VDD and 252 on VSS. The top's sign-off configuration holds
       exactly the list that run rel3's grid stage writes.

.. list-table:: Power and current per rail at TT (0.7 V)
   :header-rows: 1
   :widths: 40 40 20

   * - item
     - figure
     - run
   * - one slice on the workload
     - 70.17 mW, 100.2 mA, of which the eight SRAMs 58.80 mW (estimate)
     - rel3, slice sign-off
   * - four slices
     - 280.7 mW, 401 mA
     - rel3
   * - the top's own cells
     - 8.67 mW, 12.4 mA
     - rel3, top sign-off
   * - whole block
     - 289.3 mW, 413.3 mA
     - rel3, top sign-off
   * - mean current of a bump, slices alone
     - 9.3 mA a VDD bump, 9.5 mA a VSS bump
     - rel3
   * - mean current of a bump, whole block
     - 9.6 mA a VDD bump, 9.8 mA a VSS bump
     - rel3

The SRAMs have only a typical placeholder view (section Memories), so the
power and every IR figure through it are estimates.

.. list-table:: Static IR drop per rail
   :header-rows: 1
   :widths: 12 16 16 40 16

   * - level
     - limit
     - at 0.7 V
     - measured
     - run
   * - slice
     - 1%
     - 7 mV
     - 0.81% VDD (5.66 mV), 0.76% VSS (5.30 mV)
     - rel3, slice sign-off
   * - top
     - 2%
     - 14 mV
     - 1.58% VDD (11.1 mV), 1.67% VSS (11.7 mV) in the project's check
     - rel3, own check
   * - top
     - 2%
     - 14 mV
     - 6.65% VDD (46.6 mV), 7.18% VSS (50.3 mV) in the sign-off
       command's model, open
     - rel3, top sign-off
   * - whole
     - 3%
     - 21 mV
     - the sum of the slice's drop and the top's, since the two are in
       series. With the project's top figures it is 16.8 mV on VDD and
       17.0 mV on VSS (2.4%).
     - rel3

The slice and top limits are those of the locked limits, and the whole
block's is the specification's (section Power). The sign-off command draws
each slice's whole current at the middle of each of its M5 supply straps, so
the top's worst points in its model are the middles of ``u_slice0`` (VDD) and
``u_slice3`` (VSS). Its check stays open on that model, which the project
lists as a fault of the command.

After release 1.0 the top's grid was rebuilt for that model, with M6 straps at each slice's middle row and a
denser mesh, and the command's check then passes (runs to7 and rel6, specification section Power). This
section describes the grid of the release.

The project's own check (``make top-ir``) stands in for it. The check solves
the routed top's grid from the same feed points. Each slice draws the power
of the slice's sign-off at the node that joins its supply pins, and each of
the top's cells draws its power in the top's sign-off. The worst VDD point is
the clock gate ``u_tx_arb.u_data_gate`` near the notch's inner corner, and the
worst VSS point is ``u_slice3``. The supply pins of the slices see at most
9.0 mV on VDD and 11.7 mV on VSS.

Scan and test
-------------

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
shifted with ``scan_en`` high at 100 MHz. ``scan_en`` must be held low in
functional mode. Only functional and shift modes are signed off, so capture
timing at speed is the chip's to close.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 10 22 36 16

   * - level
     - chains
     - ports
     - flops a chain
     - run
   * - slice *k*
     - 8
     - ``scan_in[8k+7:8k]``
     - 2,465 (chains 0, 2 and 5) or 2,466 (chains 1, 3, 4, 6 and 7), 19,725
       in all
     - rel3, stitch report
   * - top, ``clk``
     - 3
     - ``scan_in[34:32]``
     - 2,423, 2,423 and 2,424
     - rel3, stitch report
   * - top, ``ring_clk``
     - 1
     - ``scan_in[35]``
     - 188
     - rel3, stitch report

Each chain is in one clock domain, so none needs a lockup latch. ASAP7's scan
flop has only an inverting output, so a chain of L flops inverts L times, and
a bit that enters ``scan_in`` leaves ``scan_out`` L edges later, inverted when
L is odd. The longest chain loads in 24.7 us. Each chain's order is listed in
the stitch report of its level.

Memories
--------

The way memories are the kit's ``fakeregfile_64x64`` placeholder, 32 of them
(eight in each slice). The placeholder has no layout, so the block's GDS holds
an empty cell for each, which the chip's memory replaces. Its Liberty is
typical-only, so every timing figure through it is an estimate and carries a
10% derate.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the last routed
databases into ``build/handoff/``, each file named after its design and
corner. ``make signoff`` ends with it, after the sign-off of both levels and
the project's own checks, and then reads each SDC file alone in a plain timer
at SS, TT and FF.

.. list-table:: Views
   :header-rows: 1
   :widths: 12 34 40 14

   * - view
     - files
     - content
     - corners
   * - GDS
     - ``mel_top.gds``, ``mel_slice.gds``
     - the routed top with the slice's GDS at its four placements, SRAM cells
       empty, and the slice alone
     - none
   * - LEF
     - ``mel_top.lef``, ``mel_slice.lef``
     - abstracts of the top (L outline, notch obstruction, pins, M9 supply
       pins) and of the slice (M4 pins, M5 supply pins)
     - none
   * - Liberty
     - ``mel_top_ss.lib`` and the like, ``mel_slice_ss.lib`` and the like
     - timing models, each corner written alone from the functional
       constraints without input drivers
     - SS, TT, FF
   * - netlist
     - ``mel_top.v``, ``mel_slice.v``
     - Verilog as routed, with scan
     - none
   * - SPEF
     - ``mel_top_ss.spef`` and the like, ``mel_slice_ss.spef`` and the like
     - the sign-off's own extraction of each level, the slice's read once
       for each placement
     - SS, TT, FF
   * - SDC
     - ``sdc/mel_top_func.sdc``, ``sdc/mel_top_shift.sdc``,
       ``sdc/mel_slice_func.sdc``, ``sdc/mel_slice_shift.sdc``
     - each mode's constraints resolved on the routed database, with the port
       budgets as numbers and their reference pins named, for a plain timer
       to read alone
     - none
   * - manifest
     - ``MANIFEST.tsv``
     - checksum, size, run, commit and a dirty flag for each file, and for
       each SPEF the sign-off run whose extraction it is
     - none

The hand-off stops when a level's sign-off run is missing or judged another
layout than the one handed off, because its SPEF files come from that run.
A plain timer finds no clock path through a clock gate whose test enable is
held at 1, so the shift-mode SDC files leave ``scan_en`` free instead of
holding it there. It is bounded like a strap, to one period of ``clk`` (10 ns)
with no hold check, and every register is clocked. In run rel3 every SDC file
of both levels passes when read alone at SS, TT and FF, and the shift-mode
files leave no endpoint unclocked.

The views of release 1.0 are those of run rel4, a clean checkout of commit
4e74db0: 22 files, each recorded in the manifest with its checksum, the run
and the commit, none of them from a modified checkout. Their layouts are
those of run rel3, DEF for DEF. The two GDS files and the SPEF files differ
from rel3's only in the dates that their headers carry.

Sign-off status
---------------

What has been signed off, and what is still open with its best figure, is
given in the README.
