Melaleuca-TLP integration notes
===============================

Melaleuca-TLP is delivered as one hard block, ``mel_top``, which holds four
placements of the hardened slice ``mel_slice`` and the spine between them. Its
outline is an L whose notch, at the southeast corner, is left for the port's
data-link and FEC block. The ports, formats, registers and resets are defined
in the interface document. Sizes, budgets, clock targets, the power grid and
the scan chains are derived in the specification.

Placement beside the data-link block
------------------------------------

The notch is outside the block. It is an obstruction on every layer of the
block's abstract and carries none of its power grid, so the data-link block
brings its own grid and its own connection to the bumps. Its pins must face
the block's pins on the notch's two inner edges, near the inner corner:
``dl_tx_*`` on the notch's north edge, and ``dl_rx_*``, ``dl_rx_enable``,
``clk`` and ``rst_n`` on its west edge. The positions are those of the block's
abstract. Every data-link port of the block is registered beside its pin, and
the data-link side has the rest of the cycle outside the specification's port
budget, counted from the mean clock arrival. The fabric ports are on the west
edge (slices 1 to 3) and the north edge (slice 0), and the ring ports at the
north end of the spine (specification, section Floorplan).

Clocks
------

``clk`` is the 1.0625 GHz word clock of the data-link side and enters at the
notch's west edge. ``ring_clk`` is the 250 MHz ring clock, asynchronous to
``clk``. In shift mode both run at the shift clock of the specification
(section Levels, clocks and modes). The block's timing view gives the latency
from its clock port to its registers, and the chip's clock tree must deliver
``clk`` to the data-link block and to this block so that the port budgets
hold, counted from the mean arrival at this block's registers (specification,
sections Clocking and Port budgets).

Both clocks must run whenever a reset is asserted, because no register of the
block has an asynchronous reset. A core reset also needs ``ring_clk``, since
the ring side must see it.

Resets and the link
-------------------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted
in either order. Each must stay low for its minimum length (interface
document, section Resets). A core reset is a link reset. ``dl_rx_enable``
falls, and the data-link block must then deliver no half-flit and no verdict
and acknowledge nothing to its partner, treat the fall as a link reset so that
the link partner resets its transmit cache, and restart delivery with the
first half of a whole flit once ``dl_rx_enable`` rises.

The data-link block must also keep to the receive rules of the interface
document (section Data-link receive):

- the delivery order of half-flits and the fixed delay of each verdict,
- the second half-flit of every flit, header or payload, delivered in the
  cycle after its first, replays included,
- the arrival bound for each slice, in half-flits and decoder runs, counted
  over good and bad flits and replayed copies together.

The slice checks neither of the last two. A break of either can fill the
receive store, which then drops the half-flit that finds it full and sets
``STATUS.overflow``.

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

``ring_node_id`` is a static strap. The ring master must send one access at a
time and wait for its reply (interface document, section Configuration ring).
The block answers during a core reset too, so no access waits for ever.

Power
-----

The block has two rails, VDD and VSS, fed from bumps on M9 over the L. The
bump array, its pitch and pad size, the IR-drop split between the levels and
the estimated current per rail are given in the specification, section Power.
The block's IR-drop limit counts from the bumps inward, so the drop in the
package and the bumps themselves comes on top of it.

Scan and test
-------------

The block has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
shifted with ``scan_en`` high at the shift clock. ``scan_en`` must be held low
in functional mode. Only functional and shift modes are signed off, so capture
timing at speed is the chip's to close. Chain lengths and inversions are in
the specification, section Scan, and in the stitch report of each level.

Memories
--------

The way memories are the kit's ``fakeregfile_64x64`` placeholder, 32 of them
(eight in each slice). The placeholder has no layout, so the block's GDS holds
an empty cell for each, which the chip's memory replaces. Its Liberty is
typical-only, so every timing figure through it is an estimate and carries a
10% derate.

Hand-off views
--------------

.. list-table:: Views
   :header-rows: 1
   :widths: 14 56 30

   * - view
     - content
     - corners
   * - GDS
     - ``mel_top`` merged with the four slices, SRAM cells empty
     - none
   * - LEF
     - abstract of ``mel_top`` (L outline, notch obstruction, pins, M9
       supply pins) and of ``mel_slice``
     - none
   * - Liberty
     - timing models of ``mel_top`` and ``mel_slice``, each corner written
       alone from constraints without driving cells
     - SS, TT, FF
   * - netlist
     - Verilog of ``mel_top`` and ``mel_slice`` as routed, with scan
     - none
   * - SPEF
     - parasitics of the top and of the slice, the slice's read once for
       each placement
     - one, since the kit has one set of extraction rules
   * - SDC
     - functional and shift constraints of the top and of the slice, with
       the slice's port budgets
     - none

``make signoff`` rebuilds every level from a clean checkout to GDS, runs the
sign-off, and collects these views from the routed databases into
``build/handoff/`` (``make handoff`` alone does the last step), each file named
after its design and corner. The SDC files count the port budgets from the
mean clock arrival at the registers through the helper that the sign-off
command installs (``/opt/signoff/sdc.tcl``, procedure ``at_mean_arrival``); a
flow without it must set the same reference by its own means.

Sign-off status
---------------

What has been signed off, and what is still open with its best figure, is
given in the README.