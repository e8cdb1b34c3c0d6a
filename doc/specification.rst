Melaleuca-TLP specification
===========================

Melaleuca-TLP is the transaction-layer header packer of one scale-up link port
of a data-center GPU. On the transmit side it takes request and response
headers from the GPU fabric, compresses request addresses against a small
per-stream cache of recent line addresses, and packs the headers into 64-byte
half-flits for the data-link layer. On the receive side it holds the header
half-flits that the data-link layer delivers until each flit is judged good or
bad, then decodes the good ones against a mirror of the sender's cache and
hands the headers back to the fabric. The block is built in ASAP7 for
1.0625 GHz from four identical hardened slices and a top level that holds the
spine between them.

The ports, slot formats, registers and reset behaviour are defined in the
interface document, which is binding. This document describes how the design
meets it and derives the depths, lengths, budgets and sizes that the design
uses. Figures marked as estimates rest on cell counts, on the typical-only
Liberty of the SRAM macro, or on wire models, and are replaced by measured
figures in the runs.

Data flow
---------

Slice *k* owns the 64 streams whose top two bits are *k*. A header accepted
on its fabric port passes through the transmit compressor, which looks the
request's line up in the stream's ``WAYS`` bases and emits one slot (a
response or a compressed request) or two slots (a full-address request). The
slots enter a slot FIFO, from which the half-flit packer fills an open
half-flit and pushes it over the spine into that slice's landing FIFO in the
top. The top's arbiter takes the landing FIFOs in round-robin order, writes
the control slot and drives the data-link transmit interface.

Received half-flits enter the top's input register and are broadcast to all
four slices. The slice named in the control slot captures the half-flit in
its receive store. Every slice sees every flit end and every verdict, so each
store keeps a record of every flit and applies each verdict to its own
flit only. Good slots pass to the receive decoder, which rebuilds the headers
from the mirror ways and drives the fabric receive outputs.

.. table:: Units

   ====================== ======= =====================================================
   module                 level   function
   ====================== ======= =====================================================
   ``mel_fab_if``         slice   fabric input registers, readies, receive outputs
   ``mel_tx_compress``    slice   way lookup, range check, way choice, base update
   ``mel_tx_pack``        slice   slot FIFO, open half-flit, credits, ``sp_tx_*``
   ``mel_rx_store``       slice   receive entries, flit records, verdicts
   ``mel_rx_decode``      slice   mirror lookup and update, header rebuild
   ``mel_slice_regs``     slice   slice registers on ``sp_cfg_*``
   ``mel_way_ram``        slice   wrapper of one ``fakeregfile_64x64``
   ``mel_tx_arb``         top     landing FIFOs, 4:1 arbiter, ``dl_tx_*`` register
   ``mel_rx_bcast``       top     ``dl_rx_*`` input register and the broadcast stage
   ``mel_ring_node``      top     ring node in the ``ring_clk`` domain
   ``mel_cfg_bus``        top     core side of the ring crossing, top registers, bus
   ``mel_reset_ctrl``     top     reset synchronizers and distribution
   ``mel_sync``           both    two-stage synchronizer
   ``mel_clock_gate``     both    clock gate with test enable
   ====================== ======= =====================================================

Levels, clocks and modes
------------------------

.. table:: Levels

   ========= ================ ============================================ ==========
   level     module           placements                                   sign-off
   ========= ================ ============================================ ==========
   slice     ``mel_slice``    ``u_slice0`` to ``u_slice3``, one netlist    ``slice``
   top       ``mel_top``      the spine and the assembly                   ``top``
   ========= ================ ============================================ ==========

All four placements use one slice netlist, one pin plan and one set of port
budgets. The slice is verified where it stands, by the top's testbench.

.. table:: Clocks

   ============ =================== ============ ==================================
   clock        functional mode     shift mode   source
   ============ =================== ============ ==================================
   ``clk``      0.941 ns            10 ns        the data-link side, at the notch
   ``ring_clk`` 4.0 ns              10 ns        the configuration ring, asynchronous
   ============ =================== ============ ==================================

Two modes are signed off. In functional mode ``scan_en`` is 0, and in shift
mode it is 1. No capture mode is signed off. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The only crossings between ``clk`` and ``ring_clk``
are the reset synchronizers and the ring node's request and acknowledge
handshake.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a
two-stage synchronizer in its own domain and then drives synchronous resets
through registers. The slice receives a registered reset on its own ``rst_n``
pin and registers it again inside the pin. No register uses an asynchronous
reset, because ASAP7's scan flops have none, so a reset acts only while its
clock runs. Clock gates in front of registers that have a reset are enabled
while the reset is asserted.

Minimum lengths
~~~~~~~~~~~~~~~

A synchronizer delays both edges of a reset alike, so its latency does not
shorten the reset. The length that counts is the time in which every
register, every transfer between units and the handshake across the clock
domains must be cleared together. The asynchronous edge adds up to one cycle
of phase.

.. list-table:: What a core reset must clear
   :header-rows: 1
   :widths: 70 30

   * - term
     - length
   * - phase of the asynchronous edge
     - 1 ``clk``
   * - skew of the distribution (top register, slice pin register, slice fanout register)
     - 2 ``clk``
   * - one edge with every core register in reset, which clears the pipelines, credits, landing FIFOs, broadcast and register bus at once
     - 1 ``clk``
   * - core total
     - 4 ``clk``
   * - ring side's copy of the core reset through its synchronizer (phase and two stages)
     - 3 ``ring_clk``
   * - ring node answers status 1 and drops its request flag
     - 1 ``ring_clk``
   * - ring copy's distribution register
     - 1 ``ring_clk``
   * - the low request passes the core's synchronizer before the core leaves reset
     - 3 ``clk``
   * - crossing total
     - 5 ``ring_clk`` and 3 ``clk``

The acknowledge flag is cleared by the core reset itself, and the ring
side's synchronizer sees it low within 3 ``ring_clk`` cycles, in parallel with
the terms above. ``rst_n`` low for 32 ``clk`` and 8 ``ring_clk`` cycles
(interface document, section Resets) leaves 28 ``clk`` cycles of margin in the
core and about 2 ``ring_clk`` cycles on the crossing. In functional mode the
``ring_clk`` term is the longer (32 ns against 30.1 ns). ``ring_clk`` must
run during a core reset.

.. list-table:: What a ring reset must clear
   :header-rows: 1
   :widths: 70 30

   * - term
     - length
   * - phase of the asynchronous edge
     - 1 ``ring_clk``
   * - distribution to the ring node
     - 1 ``ring_clk``
   * - request flag cleared, seen low by the core's synchronizer
     - 3 ``clk``
   * - an access that the core has already taken completes (register bus acknowledge within 4 cycles and the pin registers), then the core drops its acknowledge
     - 8 ``clk``
   * - total
     - 2 ``ring_clk`` and 11 ``clk``, about 5 ``ring_clk``

The low acknowledge must be at the ring side's synchronizer before the ring
side leaves reset, so that the first request after the reset starts from an
idle handshake. ``ring_rst_n`` low for 8 ``ring_clk`` cycles leaves about 3
cycles of margin.

After ``rst_n`` rises, every slice is out of reset within 6 ``clk`` cycles,
and the readies and ``dl_rx_enable`` rise once every slice and the broadcast
path are out of reset. The ring side's copy of the core reset falls within 5
``ring_clk`` cycles of ``rst_n`` rising (its synchronizer and distribution),
and until then the ring node keeps answering status 1.

One domain alone
~~~~~~~~~~~~~~~~

.. table:: Reset of one domain

   =============== ===========================================================
   reset           effect
   =============== ===========================================================
   ``rst_n``       a link reset. ``dl_rx_enable`` and the readies fall (edges
                   in the interface document, section Resets), and
                   half-flits in the pipelines, landing FIFOs and receive
                   store are lost. The transmit bases, pointers and valid
                   bits and the receive mirror are cleared. The ring keeps
                   forwarding, and requests for this node get status 1.
   ``ring_rst_n``  the core runs on. The ring node and the ring side of the
                   crossing are cleared and packets arriving meanwhile are
                   lost. An access that the core had already taken completes
                   in the core (a write takes effect) and its reply is lost.
   both            either order and any overlap. Each must meet its own
                   minimum length, and from power-up both clocks must run for
                   that length.
   =============== ===========================================================

A core reset clears this port's receive mirror, so the link partner's
transmit cache must be reset with it. ``dl_rx_enable`` carries that. While it
is low the data-link layer delivers no half-flit and no verdict, after it
rises delivery starts with the first half of a whole flit, and its fall is
a link reset. The receive interface cannot refuse a flit, so without this
signal a flit delivered during the reset would leave a record missing and
every later verdict would apply to the wrong flit. The transmit cache of
this port is cleared as well, but its partner's mirror needs no reset. After
the reset every way is invalid, so the first request on each stream is sent
with its full address and rewrites the partner's mirror way before any
compressed slot names it. A compressed slot that names an invalid mirror way
is a protocol error (interface document, section Data-link receive).

Transmit pipeline
-----------------

Edges are counted from E0, the edge at which the fabric handshake completes
and the header enters the slice's input register.

.. table:: Transmit edges

   ====== =================================================================
   edge   work
   ====== =================================================================
   E0     header in the input register of ``mel_fab_if``
   E1     way SRAMs capture the read address ``stream[5:0]`` (data about
          240 ps later, the typical 218 ps with a 10% derate, estimate)
   E2     per-way range checks against the SRAM data registered, with the
          lowest hit way; the compares against the requests one, two and three
          ahead, computed a cycle earlier from registers, replace the SRAM's
          result for the ways those requests used
   E3     way chosen, slot encoded, SRAM write issued (written at E4), valid
          bit and round-robin pointer updated, slots written into the slot FIFO
   E4     open half-flit merged with the slots taken at this edge, pushed on
          ``sp_tx_*`` when the push rule and a credit allow
   E5     landing FIFO in the top captures the half-flit
   E6     arbiter loads the ``dl_tx_*`` output register
   E7     the data-link layer takes the half-flit (``dl_tx_ready`` high)
   ====== =================================================================

E0 to E3 never stall. The readies are driven from the slot FIFO's free space,
so no SRAM read has to be held and no bypass distance is stretched.

Same-stream hazards
~~~~~~~~~~~~~~~~~~~

Every request is looked up against the bases left by all earlier requests of
its slice (interface document, section Address compression). The new base is
always the request's own line, so no bypass carries a computed sum.

.. table:: Distance between two requests on one stream

   ========== ============================================ ==========================
   distance   where the later request reads the base       mechanism
   ========== ============================================ ==========================
   1          its E2 coincides with the earlier E3         its compare against the
                                                           earlier line, made at E1,
                                                           replaces at E2 the result
                                                           for the way that request
                                                           chose
   2          its E1 read precedes the write (E4)          same, against the line two
                                                           ahead
   3          its E1 read and the write share one edge     same, so the SRAM's
                                                           read-during-write is unused
   4 or more  SRAM data                                    none
   ========== ============================================ ==========================

The round-robin pointer and the valid bits are flops read at E3, so two misses
at distance 1 take successive victims. The receive decoder has the same
hazard and the same structure. There, the adder's result is fed back to a
same-stream, same-way request one cycle behind, and distances 2 and 3 are
bypassed over the mirror SRAM data.

Slot FIFO and ready rule
~~~~~~~~~~~~~~~~~~~~~~~~

At every edge both readies for the next edge are set when

    F − 2r − p ≥ 3

where F is the slot FIFO's free space after this edge's write and take, and
r and p are the requests and responses accepted at this edge and at the two
edges before it (the headers between E0 and E3). A request counts as two
slots because its kind is chosen only at E3. The 3 reserves room for the
request and response that the readies may admit at the next edge. Because the
readies rise only while this holds, the FIFO never overflows, however long
the packer is held. A rule that also counts the slots that the next edge is
certain to move into the open half-flit, or that keeps the response's slot
apart from the request's, gives the same guarantee.

The depth follows from the reserve and from what the packer leaves behind at
full rate:

- Reserve: four edges of headers (E0 to E3) at three slots each, 12 slots.
- Residue: after each edge the FIFO holds the slots written at that edge (at
  most 3) and at most one response left over when its request filled the
  half-flit, 4 slots.

12 + 4 = 16 slots. With one request and one response every cycle, F − 2r − p
is then exactly 3, so the readies never fall. The residue bound needs the
packer's fit test to look at the header being written at this edge when the
FIFO is empty. Without that look-ahead a whole pair is left behind at some
edges, the residue reaches 6, and under the plain rule above the readies fall
in one cycle of eight (875 headers per kcycle).

The RTL takes the second form. Its fit test looks at the FIFO only, and its
ready rule counts the headers in E0 and E1, the header that the readies may
admit at this edge, and only the FIFO's backlog beyond the slots that the
next edge is certain to move into the open half-flit; a request is let in
while that reserve is at most 13 slots and a response while it is at most
15. The packer sends the fabric interface a fit bit for each count of slots
in flight, so that the ready registers beside the pins pick theirs. The
workload run measures 1000 headers per kcycle in each class with it.

Credit loop and landing depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Credit round trip

   ======= ==============================================================
   edge    event
   ======= ==============================================================
   P       the slice pushes and spends a credit
   P+1     the landing FIFO captures the half-flit
   P+2     the arbiter passes it to the output register at once (no other
           slice waiting), and the top's credit register is set
   P+3     the slice's ``sp_tx_credit`` input register holds the credit
   P+4     the push decision counts it (counter plus input register)
   ======= ==============================================================

The round trip is T = 4 cycles, so a slice with D landing entries can push at
most D/T half-flits per cycle. A slice alone must sustain one full-address
request and one response per cycle, three slots. Pairs of two slots stay in
one half-flit, so a half-flit carries at most two such request and response
pairs (six slots), and the slice needs one push every two cycles. With D = 2
that rate still holds, but a partial half-flit then waits until both credits
are home and the latency reaches 11 cycles. D = 3 gives 0.75 pushes per
cycle, which leaves room for the early push below and keeps the latency
within the limit. It is the smallest depth that meets both. The slice starts
with three credits.

Push rule
~~~~~~~~~

At each edge the packer takes whole headers from the slot FIFO, in order,
while they fit in the open half-flit, and pushes the result when a credit is
available and one of these holds:

- the half-flit is full,
- the next header (at the FIFO head, or being written at this edge) does not
  fit,
- it holds a header and at least two credits are available.

With one request and one response per cycle the steady state is a push of six
slots every two cycles, with the available credits alternating between one
and two. The slice then accepts 1000 requests and 1000 responses per kcycle
and uses 500 of the 750 half-flit pushes per kcycle that its credits allow.
Pushing on any credit would also sustain that rate at a round trip of exactly
four cycles, but falls to 900 per kcycle if the round trip grows to five. The
two-credit rule keeps the rate at five, at one more cycle of latency.

A partial half-flit waits only while fewer than two credits are available.
The credit spent at the push before the last one then returns at most three
edges after the last push, and the header entered the open half-flit after
that push, so no header waits there more than two cycles.

Transmit latency
~~~~~~~~~~~~~~~~

.. table:: Uncontended transmit latency, in cycles from E0

   ============================ ==========================
   case                         output register loaded
   ============================ ==========================
   header sent at once          6 (E6)
   header held two cycles       8
   limit                        9
   ============================ ==========================

The interface document counts latency to the edge that puts the half-flit on
``dl_tx_*``, which is the edge that loads the output register. The design
gives 6 cycles with one header in flight and at most 8 when the push rule
holds a slot for two cycles, one cycle inside the limit. The workload run's
``tx_latency_max_cycles`` phase has one header in flight, so it is expected to
read 6. Under contention a landing entry waits for the arbiter, and the
latency is not bounded by this limit.

Receive pipeline
----------------

.. table:: Receive edges

   ========= ================================================================
   edge      work
   ========= ================================================================
   R0        the top's input register takes ``dl_rx_*``
   R1        the broadcast register drives ``sp_rx_*`` of all four slices:
             the per-slice valid (header half-flit and control bits 22:21),
             the flit-end strobe (``dl_rx_last`` of any half-flit), kinds,
             slots and the verdict
   R2        the slice's input registers
   R3        the store writes the entry of this slice's half-flit, and at a
             flit end queues the flit's record (zero, one or two entries)
   R2 + 4    the flit's verdict is in the slice's input register, four
             cycles after its second half
   R3 + 4    the verdict takes the oldest record, and a good verdict releases
             its entries while a bad one marks them skipped
   D1        the decoder takes up to one request and one response from the
             two oldest released entries, and the mirror SRAMs capture the
             read address
   D2        base selected (SRAM data, bypass or fed-back sum), line rebuilt,
             protocol errors found
   D3        mirror write issued, headers loaded into ``fab_rx_*``
   ========= ================================================================

A verdict that finds no record sets ``STATUS.verdict`` and is ignored.
Skipped entries are freed at their verdict, without decoding.
The decoder takes one run a cycle, as section Receive store depth defines
it. A run holds at most one request and one response, so the decoder keeps
pace with a conforming sender but has no spare rate.

Receive store depth
~~~~~~~~~~~~~~~~~~~

The store holds entries awaiting their verdict and released entries awaiting
the decoder. An entry is written three edges after its half-flit reached the
pins. It is freed at its flit's verdict when the flit is bad, and otherwise
at the edge at which the decoder takes its last item.

The decoder takes one run a cycle, the run that the interface document
(section Data-link receive) defines for the arrival bound. The run starts at
the cursor in the oldest released entry and is the longest stretch of slots,
in slot order and on into slots 1 and 2 of the next released entry, that holds
at most one request item and one response. A full-address pair, a first slot
directly followed by its second slot in the same entry, is one request item,
and a pair that would start in slot 2 of the next entry ends the run. The
decoder drains one request and one response a cycle only where the two classes
alternate in slot order. An entry of seven responses takes seven cycles, and
one of four compressed requests and three responses in turn takes four.

The depth follows from the arrival bound in runs and half-flits (section
Arrival bound below).

.. table:: Receive store depth

   ================================= ========== ==========================================
   step                              figure     reason
   ================================= ========== ==========================================
   runs released in any *n* cycles   n + 46     a verdict releases a flit 7 cycles after
                                                its second half reached the pins and 8
                                                after its first, so they arrived within
                                                n + 1 cycles
   decoder backlog                   46 runs    one run is taken a cycle
   release to last item taken        47 cycles  46 runs, and one cycle for the release
                                                to reach the head registers
   pins to entry freed               55 cycles  8 to the verdict and 47 after it
   arrivals of the stored entries    52 cycles  from 55 to 4 cycles before an edge
   half-flits in those cycles        29         52/2 + 3
   half-flit written at that edge    1          an entry freed at an edge is written
                                                again only at the next edge
   depth                             30
   ================================= ========== ==========================================

The first step relies on the interface rule that a flit's second half arrives
in the cycle after its first. A flit crosses the link as one unit at one
half-flit a cycle, so the data-link layer meets the rule by forwarding
half-flits as they arrive. A gap of g
cycles between the halves would hold the first half's runs, up to seven, for g
more cycles before their verdict, while the bound counts those cycles as drain
time. A first half of seven responses followed by its second half 8 cycles
late, then a backlog built up to the runs limit, leaves about 52 runs queued
against the 46 of the table, and the store of 30 entries overflows (design
review, finding R16). The testbench checks the rule at ``dl_rx_*`` in every
run, and its case ``store_flit_gap`` breaks it on purpose.

Each entry holds a half-flit's kinds and slots, 469 flops, and the 30 entries
take 14,070 flops a slice. The RTL had 24 entries at freeze, so the bound
costs 6 entries, 2,814 flops a slice and 11,256 for the four slices. The
directed testbench case ``store_bound_runs`` (run ``errors``) drives one slice
along the worst sequence of this count: a backlog of runs built up to the
runs limit, part-full half-flits of two runs each held behind it, a burst of
part-full half-flits up to the half-flit limit whose last flits are bad, and
replays held until they fit. It takes 28 entries and overflows a store of 24.

When every entry is taken, an arriving half-flit is dropped,
``STATUS.overflow`` is set, and its flit's record still takes its verdict,
so later verdicts stay in step. Entries come from a free list, so the entries
of a bad flit are freed at its verdict rather than at the head of the store.

Arrival bound
~~~~~~~~~~~~~

The store depth holds only while the link partner keeps the arrival bound of
the interface document (section Data-link receive): in every window of *n*
cycles at most n/2 + 3 header half-flits of one slice, holding at most
n + 45 runs, counted over good, bad and replayed flits. A bound on slots or on
each class alone would not do. Half-flits of three compressed requests
alternating with half-flits of three responses keep one request and one
response a cycle at two half-flits in three cycles, but the decoder frees
only one entry in two cycles, so the store grows by 1/6 entry a cycle and no
depth holds it.

A conforming sender keeps both parts of the bound with what it sends.

Runs. The headers that a slice accepts at one edge are at most one request
and one response, sent request first in consecutive slots, and a
full-address pair never splits, so the slots of one edge fit in one run. Any
tail of a run is a run too, so the receiver's count, which makes each run as
long as it can, is never more than the number of acceptance edges whose slots
the window holds. A header leaves on ``dl_tx_*`` at least 6 cycles after it
was accepted. At the start of a window the slice holds at most 51 slots: 16 in
its slot FIFO and pipeline (by its ready rule), 7 in its open half-flit, 21 in
its landing entries and 7 in its output register. So at most
51 + (n − 6) = n + 45 runs leave it in any n cycles.

Half-flits. A full push takes six or seven slots, and slots enter the slot
FIFO at three a cycle at most. A part-full push needs two credits, and a
credit spent at edge P is counted again at P + 4 at the earliest (section
Credit loop and landing depth), so a part-full push follows at most one push
in the three edges before it, and it leaves in the FIFO only the slots
written at its own edge. These rules hold the pushes to one in two cycles
over a long window. The excess comes from what is stored when the window
opens: the half-flits in the output register and the landing entries behind a
stalled link, and the slots in the packer. The bound is proved by a property
check of the RTL of one slice's fabric interface and packer
(``mel_fab_if``, ``mel_tx_pack``) and the arbiter (``mel_tx_arb``). For every
window that ends at the current cycle, the check takes twice the slice's
half-flits taken at ``dl_tx_*`` less the window's length, and proves that this
never exceeds 6 from reset on, whatever the compressor's choice of slot kind,
the pushes of the other three slices and ``dl_tx_ready``. The check runs as
``make prove-sender-bound``. The constant cannot be lowered. After a stall
that fills the output register and the three landing entries, seven
half-flits of one slice can leave in eight cycles.

Replays. The data-link layer delivers what the sender sends after a fixed
delay, which keeps the bound, but a replayed flit counts a second time, so
the data-link layer must hold a replay, and the new half-flits behind it,
until they fit. Every testbench run checks the bound on what each slice sends
at ``dl_tx_*`` and on what the testbench's data-link model delivers, replays
included. The model holds a replay until it fits, and holds the sender only
while replays leave no room, so that the check on what is sent stays
independent of the model.

Address compression
-------------------

The compression rule, the slot formats and the receiver's protocol errors are
those of the interface document (sections Headers and slots, Address
compression and Data-link receive). Each side of a slice holds ``WAYS`` way
SRAMs, one way each, addressed by ``stream[5:0]``, with the 51-bit line in bits
50:0 of the word. The valid bits (``WAYS`` x 64 on each side) and the
transmit side's 64 round-robin pointers are flops with a synchronous reset, so
a core reset clears the cache at once and no lookup ever reads an unwritten
word as valid. The receiver applies the same update from the slot alone and
keeps no pointer. ``CTRL.compress`` at 0 forces full-address slots, and the
victim rule and the base update still apply.

The rule and the replay behaviour are model-checked by ``make model``.
``messages.m`` covers the sender cache, the data-link layer's go-back-N replay
with good and bad verdicts, the receive store's records and the mirror.
``pipeline.m`` covers the slice pipelines cycle by cycle, with the SRAM
latencies, the bypasses, the slot FIFO, the credits and the landing FIFO
stated here.

Top and spine
-------------

The top holds no register on the fabric ports. Each fabric port passes
through one buffer between the die edge and the slice pin.

- Transmit arbiter. Each slice has a landing FIFO of three entries, placed
  beside that slice's spine pins, which captures ``sp_tx_*`` at the edge after
  the push. The round-robin arbiter stands near the inner corner of the L with
  the ``dl_tx_*`` output register. It fills the control slot (kinds, slice
  index, zeros). An entry captured at one edge can be taken at the next, so
  four saturated slices fill every cycle. When an entry passes to the output
  register, a registered one-cycle ``sp_tx_credit`` goes back to its slice.
  The arbiter's pop and each FIFO's read pointer form a single-cycle loop
  across the spine, up to about 330 um long for ``u_slice3``, so the FIFO's
  read mux and the arbiter's select are kept to one level each. The head of
  each FIFO is kept as a net through synthesis, so that the read mux is built
  from that FIFO's own entries beside them. A flat mux over all twelve entries
  pairs entries of slices up to 250 um apart in one gate, and the top then no
  longer routes (run t5).
- Receive broadcast. The input register at ``dl_rx_*`` and the broadcast
  register stand near the inner corner. The broadcast register drives the
  same data to all four slices and the valid only to the named one. Nothing is
  taken while the core domain is in reset or ``dl_rx_enable`` is low.
- Ring head. The ring node runs on ``ring_clk`` at the spine's north end, puts
  other nodes' packets on ``ring_out_*`` at the edge after the one that
  samples them, and serves its own requests through a four-phase request and
  acknowledge handshake into the core domain. Address, write data and type,
  and the core's read data and status, wait in holding registers without
  reset. Each is held stable while the handshake crosses and is sampled only
  after the synchronized request or acknowledge. The ring carries one access
  at a time (interface document, section Configuration ring), so the crossing
  needs no queue.
- Register bus. ``mel_cfg_bus`` decodes the target, serves the top's own
  registers, and drives ``sp_cfg_*`` of the slices, which acknowledge within
  four cycles. It is placed near the middle of the spine.
- Reset control. ``mel_reset_ctrl`` holds the synchronizers and the registered
  reset distribution of both domains and the ring side's synchronized copy of
  the core reset. ``dl_rx_enable`` comes from a register that is low while
  the core domain is in reset.

Floorplan
---------

The outline is an L, the bounding box less a notch at the southeast corner
that the data-link and FEC block fills. The notch is a hard placement
blockage and a routing obstruction on every layer, and carries no power grid.
The figures below are the first estimate, with the slice at 75 by 160 um.
They are recomputed from the slice outline that the first synthesis sets.

::

   x (um)      0 10                       85  95        125                         210  225
   y = 520     +--------------------------------------------------------------------------+
               |   fab0_* and ring ports on the north edge                                |
   y = 510     |  +------------------------+   +---------+  +------------------------+    |
               |  | u_slice1               |   |         |  | u_slice0               |    |
               |  |    N                   |   |  spine  |  |    FN                  |    |
               |  |                        |   |         |  |                        |    |
   y = 350     |  +------------------------+   |         |  +------------------------+    |
               |                               |         | arbiter, dl_tx_* pins          |
   y = 340     |  +------------------------+   |         |                                |
   y = 330     |  |                        |   |         +--------------------------------+
               |  | u_slice2               |   |         |  notch: data link and FEC      :
               |  |    FS                  |   |  spine  |  100 x 330 um, no grid         :
   y = 180     |  +------------------------+   |         |                                :
   y = 170     |  +------------------------+   |         |  dl_rx_*, clk on its west edge :
               |  | u_slice3               |   |         |  near the inner corner         :
               |  |    N                   |   |         |                                :
               |  |                        |   |         |                                :
   y = 10      |  +------------------------+   |         |                                :
   y = 0       +-----------------------------------------+................................:
               fab1_* to fab3_* ports on the west edge beside their slices

.. table:: Derived sizes (first estimate)

   ======================== ============== ========================================
   item                     size           arithmetic
   ======================== ============== ========================================
   slice                    75 x 160 um    from the planned cell count, to be
                                           resized
   die width                225 um         10 margin + 75 + 10 channel + 30 spine
                                           + 10 channel + 75 + 10 channel + 5
   die height               520 um         10 margin + 3 x 160 + 2 x 10 channels
                                           + 10 margin
   bounding box             117,000 um2    225 x 520
   notch                    33,000 um2     x 125 to 225, y 0 to 330, 28% of the
                                           box
   L                        84,000 um2     117,000 − 33,000
   slices                   48,000 um2     4 x 12,000, 57% of the L
   ======================== ============== ========================================

For a slice of W by H um the same margins and channels give a die of
(2W + 75) by (3H + 40) um and a notch of (W + 25) by (2H + 10) um.

The slice as synthesized with the 30-entry store (48,201 cells, 19,725 flops,
run so5) is 150.77 by 160.38 um at 52%, so the die placed by the flow is
371.52 by 521.10 um (193,600 um2 of box), with a notch of 160.76 by 340.61 um,
28% of the box. The RTL at freeze, with 24 entries (43,050 cells, 16,797 flops,
run ci2), gave 133.92 by 160.38 um and a die of 337.82 by 521.10 um, the
outline of section RTL freeze.
The die follows the slice's LEF, and the top's floorplan script derives it
from there with the margins and channels above.

Margins and channels
~~~~~~~~~~~~~~~~~~~~

Every top port needs a buffer, and no slice may touch the die boundary. The
west and north margins of 10 um hold the port buffers of the fabric and ring
ports. The west edge carries 3 x 294 fabric ports over 480 um and the north
edge 294 fabric ports above ``u_slice0`` and 136 ring ports at the spine's
north end. Their buffers need about 150 um2 of the 7,000 um2 of margin. The
south margin keeps ``u_slice3`` off the die edge. ``u_slice0`` is mirrored
(FN), so its fabric pins face east. The 10 um channel east of it takes
their 294 nets to the north edge. It offers about 640 vertical tracks on M3,
M5 and M7, and M6 and M7 over the slice are free as well, because the slices
route only to M5. The channels between slices and beside the spine are plain
and 10 um wide, within the 12 um allowed.

The spine is 30 um wide over the full height. It holds the landing FIFOs
beside their slices, the arbiter, the receive registers and the core reset
synchronizer near the inner corner, the register bus near the middle, and the
ring head with the ring reset synchronizer at the north end. Its long buses
(four transmit buses of 469 bits towards the corner and the 473-bit broadcast
away from it) route on M6 and M7 over the spine and the slices.

Arrangement and the stated deviation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_slice1`` (N) and ``u_slice0`` (FN) are a mirrored pair about the spine.
The notch leaves room for only one slice east of the spine, so ``u_slice2``
(FS) and ``u_slice3`` (N) form the second mirrored pair, about the channel
between them. This departs from two pairs about the spine. Two slices east
of the spine would stand above the notch, which makes the east column
10 + 160 + 10 + 160 + 10 = 350 um tall over it. Keeping the notch's 33,000 um2
at its width of 100 um then needs a die of 225 x 680 um (153,000 um2, 31%
more), and keeping the notch a quarter of the box needs a notch 450 um tall
and a die of 225 x 800 um (180,000 um2, 54% more). Either way the space west
of the spine beside the notch stays empty. The compact L is kept.
Mirrored pin order is still met, by ``u_slice2`` (FS, spine pins reversed top
to bottom) and ``u_slice0`` (FN, pins facing east), and ``u_slice3`` remains
the far slice, up to about 350 um from the inner corner.

Pins
~~~~

.. list-table:: Top ports by edge
   :header-rows: 1
   :widths: 40 60

   * - ports
     - position
   * - ``fab1_*``, ``fab2_*``, ``fab3_*``
     - west edge, beside their slices
   * - ``fab0_*``
     - north edge, above ``u_slice0``
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - north edge, at the spine's north end
   * - ``dl_tx_*``
     - the notch's north edge, from the inner corner eastwards
   * - ``dl_rx_*``, ``dl_rx_enable``, ``clk``, ``rst_n``
     - the notch's west edge, from the inner corner southwards
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - beside the chains they serve, timed in shift mode only

The slice has its 294 fabric pins on its west edge and its 1019 spine pins on
its east edge, on M4, with ``clk`` and ``rst_n`` at the middle of the east
edge. The fabric pins stand within the northern 70 um of the west edge (a
pitch of about 0.24 um), which the fabric budget below requires, receive
outputs nearest the north, and the scan pins at the height of the chain that
they serve. Every pin's place is listed in ``doc/slice_pins.tsv``, which the
floorplan stage writes. Inside the
slice the four transmit way SRAMs stand in one column and the four receive way
SRAMs in another, pins facing their logic, with room for hold buffers at the
SRAM pins.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers on the port
paths. Every slice port is registered directly inside its pin, so the slice
needs little of the cycle, and the budgets give most of it to the top's
routes.

Wire estimate. At SS a BUFx4 drives about 1.6 kOhm with about 20 ps of its own
delay, and a BUFx12 about 0.55 kOhm. The platform's RC values for M4 to M7 are
12 to 20 Ohm/um and 0.15 to 0.19 fF/um. Repeated every 100 to 150 um, a stage
of M4 with BUFx4 costs about 72 ps per 100 um and one of M7 with BUFx12 about
37 ps. The budgets use 0.55 ps/um for the top's routes (estimate).

.. list-table:: Slice budgets from the longest top-level route of any placement
   :header-rows: 1
   :widths: 14 32 10 44

   * - slice ports
     - longest route
     - budget
     - arithmetic
   * - ``fab_*`` in and out
     - ``u_slice0``, north-edge port to the lowest fabric pin, 10 + 70 + 10 um
     - 560 ps
     - 470 top budget + 25 port buffer + 0.55 x 90 um route + 5% OCV + 10 ps clock imbalance = 558
   * - ``sp_*`` in
     - ``u_slice3``, broadcast register at the inner corner to its lowest spine pin, 30 + 320 um
     - 450 ps
     - 45 clock-to-output + 25 fanout buffer + 0.55 x 350 + 5% OCV + 10 imbalance = 286, leaving 164 ps (about 300 um) for detours
   * - ``sp_*`` out
     - ``u_slice3``, ``sp_cfg_*`` to the register bus, about 250 um
     - 450 ps
     - 0.55 x 250 + 15 setup + 5% OCV + 10 imbalance = 170

The fabric routes of ``u_slice1`` to ``u_slice3`` cross only the 10 um
margin. Landing FIFOs and credit registers stand beside their slice's pins,
so ``sp_tx_*`` and ``sp_tx_credit`` are short in every placement. With the
fabric pins spread over the whole west edge, the route of ``u_slice0`` would
grow to about 180 um and need a budget of about 610 ps. The slice keeps at
least 941 − 560 − 30 = 351 ps for its side of a fabric path and 461 ps for a
spine path. Minimum budgets are 0 ps. The data-link budget of 330 ps and the
ring budget of 1.8 ns apply at the top's own registers beside those pins and
do not reach the slice. The flat timing check holds every placement to these
budgets.

The top's layout stages time each slice pin as a port of the top whose
external delay is the slice's share of the cycle (941 − 30 − budget), beside
the slice's timing view. At a slice output both count; at a slice input the
external delay replaces the view's own checks, so there the stages meet the
budget alone. Without the budgets, the top's repair sees 150 to 200 ps used
inside the slice and leaves the spine with slow repeaters. Behind the clock tree a check that counts from a reference
register launches on its late arrival and captures on its early one, while
the budgets count from the late arrival for setup and the early one for hold.
Under the 5% derate the two stand about 60 ps apart at SS and 39 ps at FF on
the routed top, so the top's flow gives back 60 ps of the setup share, and of
the hold share 55 ps at SS and 35 ps at FF, a little short of each corner's
gap. The layout stages time each corner in a mode of its own so that the two
hold shares can differ. With one mode and the FF share at both corners, SS was
judged 25 ps short of its budget, and its need of up to 52 ps at the spine
outputs took two or more hold cells at many of them (run h1).

Each transmit output of a slice (``sp_tx_*``) that misses hold at the top
gets one of the kit's delay cells, chosen by its need at SS and at FF against
that cell's delay at each corner and aimed 4 ps past the routing stage's hold
margin. A later stage that finds the pin short replaces the cell and any hold
buffers around it by one larger cell, and hold repair leaves the transmit
outputs' nets alone, so that each carries one hold cell at most.

Where a slice's view asks more hold at an input than the budget does, as at
the scan inputs, whose paths inside the slice are the shortest, a hold ECO on
the routed top times FF alone with the sign-off's constraints, which time
every slice pin by its view, and pads the ends under 8 ps. It keeps 6 ps more
hold uncertainty at the slices' clock pins, since the sign-off's extraction
puts the clock at ``u_slice3``'s pin 5.1 ps later than the flow's and the
view then asks 1.3 ps more hold (run h2).

Clocking
--------

``clk`` enters at the notch's west edge near the inner corner and runs along
the spine to the four slices' clock pins and to the top's registers.

.. list-table:: Insertion-delay targets at SS (estimate)
   :header-rows: 1
   :widths: 35 12 53

   * - path
     - target
     - arithmetic
   * - slice clock pin to slice registers
     - 250 ps
     - root and trunk to the slice's centre 50, three buffer levels for about 13,000 sinks 120, clock gate 50, leaf 20 = 240
   * - top clock port to each slice's clock pin, all four equal within 10 ps
     - 150 ps
     - trunk to ``u_slice3``'s pin (about 260 um) at 0.4 ps/um on M6 and M7 = 104, root and branch 30 = 134
   * - top clock port to the top's registers
     - 400 ps
     - 150 + the slice's insertion as its timing view gives it

The top's registers are balanced to the slices' registers, so the mean
arrival that the budgets count from is one figure for both levels. The top
is balanced against the routed slice's views, and the SRAMs' clock pins hang
on the register tree, not on a separate macro tree. At FF both levels use the
same cells and scale alike. Flat timing at SS and FF checks the balance, and
hold inside the slice keeps about 6 ps of margin for the flat view. Clock
gates stand on the open half-flit, the receive store, the landing FIFOs and
the configuration registers, each with its test enable on ``scan_en``.
``ring_clk`` has a small tree of its own at the spine's north end and is not
balanced to ``clk``.

Power
-----

Slices route M1 to M5, with rails on M1 and M2 and straps up to M5, and
present M5 supply pins. The top's grid runs on M8 and M9 over the L, 2.0 um
straps at a 6 um pitch, with via stacks to the slices' M5 straps and to the
spine's rails. The notch has none. Over each slice, two pairs of M6 straps
stand on the slice's middle row and tie every supply strap there, and M7
risers between the slice's strap pairs carry them up to the mesh. The
sign-off's drop analysis takes each slice's current at the middle of each of
its supply straps, so the via stacks nearest that row set the top's drop.

.. table:: Static IR drop per rail (VDD and VSS)

   ====== ========= ========= ========================================
   level  limit     at TT     from
   ====== ========= ========= ========================================
   slice  1%        7 mV      its M5 supply pins to its cells
   top    2%        14 mV     the bumps to the slices' pins and the
                              top's cells
   whole  3%        21 mV     the two add, since the drops are in series
   ====== ========= ========= ========================================

.. table:: Power in functional mode at TT (estimate)

   =============================== ========== =================================
   item                            power      basis
   =============================== ========== =================================
   SRAMs                           48 mW      32 x 1.5 mW
   flop clocking                   30 mW      about 60,000 flops at 0.85 fJ a
                                              cycle, half of them gated most
                                              of the time
   clock tree and logic            40 mW      estimate
   total                           about      about 170 mA on each rail at
                                   120 mW     0.7 V, 1.4 W/mm2 over the L
   =============================== ========== =================================

Each slice takes about 27 mW (12 mW of SRAMs). The workload run gives the
activity that replaces these estimates at sign-off.

Bumps. The top is fed from a regular array of bumps on M9 over the L. The
bumps stand on a 40 um square grid, VDD and VSS alternating like a
checkerboard, so that a rail's bumps are 57 um apart on the diagonals and the
nearest bump of the other rail is 40 um away. The array is anchored at the
notch's inner corner, with a column just west of the notch and a row just
above it, since the arbiter, the data-link registers and the clock root stand
at that corner. Pads are 16 by 16 um, and each bump is given to the sign-off
as points on its rail's M9 straps under its pad, three along each strap.
Bumps whose pad would overlap the notch are left out, which leaves 43 VDD and
42 VSS bumps on the outline of 371.5 by 521.1 um of the 30-entry slice. At the
sign-off's 289.5 mW (run to6) a rail carries 414 mA, about 10 mA a bump. The grid
stage writes the bump list, and the top's sign-off configuration carries the
feed points that it gives.

Scan
----

Full scan covers both levels. Each flop becomes an ASAP7 scan flop after the
floorplan, and the chains are stitched by location after the first global
placement. Each chain is in one clock domain, so no chain needs a lockup
latch.

.. table:: Chains (the stitch reports of runs so5 and t6)

   ============== ======== ====================== ==========================
   level          chains   ports                  flops a chain
   ============== ======== ====================== ==========================
   slice *k*      8        ``scan_in[8k+7:8k]``   2,465 or 2,466 (19,725 in
                                                  all)
   top, core      3        ``scan_in[34:32]``     2,423 or 2,424
   top, ring      1        ``scan_in[35]``        188
   ============== ======== ====================== ==========================

ASAP7's scan flop has only an inverting output, and the stitch connects each
output straight to the next scan input, so a chain of L flops inverts L
times. A bit that enters ``scan_in`` leaves ``scan_out`` L edges later,
inverted when L is odd. The stitch writes each chain's length and order to
its report, and the scan shift simulation takes L from there. No chain ends
on the first stage of a synchronizer. A first stage is always followed in its
chain by another flop. Chains shift at 100 MHz in shift mode. The longest
chain then loads in about 25 us.

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1
   :widths: 25 25 30 20

   * - item
     - slice
     - top
     - whole
   * - cells (estimate)
     - 24,000 planned
     - 15,000 own, up to 18,000 with port buffers and landing FIFOs
     - 111,000 planned
   * - flops (estimate)
     - about 13,400
     - about 7,700
     - about 61,000
   * - SRAMs
     - 8
     - none
     - 32
   * - cells ceiling (limit)
     - 48,000
     - 30,000
     -
   * - IR drop per rail
     - 1%
     - 2%
     - 3%
   * - routing layers
     - M1 to M5
     - M1 to M7, M8 and M9 for power
     -
   * - SLVT share
     - at most 25%
     - at most 25%
     -
   * - starting utilization
     - 52%
     -
     -

.. table:: Slice flops by unit (estimate from the register widths)

   ======================= ======= =============================================
   unit                    flops   main groups
   ======================= ======= =============================================
   ``mel_fab_if``          300     input registers, readies, receive outputs
   ``mel_tx_compress``     930     two header stages, compare results, bypass,
                                   256 valid bits, 64 pointers
   ``mel_tx_pack``         2,020   16-slot FIFO, open half-flit, ``sp_tx_*``
   ``mel_rx_store``        14,600  input registers, 30 entries of 469 bits,
                                   records
   ``mel_rx_decode``       1,820   two heads, stages, 256 valid bits, bypass
   ``mel_slice_regs``      270     pin registers, six counters
   ======================= ======= =============================================

The receive store alone holds 14,070 flops in its entries. At 0.36 um2 a scan flop, the
slice's flops take about 4,900 um2, while the first-estimate outline holds
6,240 um2 of cells and SRAMs at 52%, of which the eight SRAMs (8.36 by 28 um
each) take 1,870. With the logic and the hold buffers at the SRAM pins, a
slice is expected to need about 16,000 um2 at 52% rather than 12,000
(estimate). ``WAYS`` moves a slice by two SRAMs and about 1,000 cells
(estimate) a way, so it is set after trial synthesis to come nearest the
planned size, and the outline follows the synthesis.

First synthesis
~~~~~~~~~~~~~~~

.. table:: Trial synthesis of the slice at SS (runs s1 and s2)

   ====== ========================== ======= ======= =======
   WAYS   receive store entries      cells   flops   SRAMs
   ====== ========================== ======= ======= =======
   4      16                         38,220  12,303  8
   2      16                         36,266  11,936  4
   ====== ========================== ======= ======= =======

Two ways fewer remove about 2,000 cells and four SRAMs of the 32 that the plan
gives, so ``WAYS`` stays at 4: it keeps the planned 32 SRAMs, and no value
from 2 to 6 brings the slice near 24,000 cells, which the receive store alone
exceeds. The count is over the plan's estimate because of the store's depth,
not because of the ways. With the store at 30 entries and the timing fixes a
slice synthesizes to 48,191 cells and 19,725 registers (run so4), against the
planned 48,000 and the limit of 72,000, and the four slices and the top's own
13,658 come to about 206,000 cells against the planned 111,000 (estimate). The slice outline
follows the netlist at 52% starting utilization (the slice's floorplan script),
150.77 by 160.38 um in run so4, and the die grows with it.

RTL freeze and outline
----------------------

The RTL is frozen at commit 72501d5. The runs that decided the layout (so2,
to3 and f2) left it unchanged. Two changes followed, below. The outline that the utilization gives is stated here so
that it can join the limits as a goal. Both are held as goals in the
sign-off configurations.

The receive store changed after freeze from 24 to 30 entries (section Receive
store depth), because the directed case ``store_bound_runs`` keeps the
arrival bound and overflows 24 entries. The slice's outline is re-derived from
the new netlist by the floorplan's rule of 52% starting utilization. The new
outline is given in the run record Receive store bound, and the table below
stays the outline at freeze.

The heads of the landing FIFOs in ``mel_tx_arb`` carry the ``keep`` attribute
since the top of the wider slice failed to route (run t5). The attribute
changes no logic. It holds synthesis to the two levels of mux that the
arbiter's design states (section Top and spine), and the equivalence check
of the top covers it.

.. table:: Outline at RTL freeze

   ======= ============= ============= =================== ==========================
   level   width         height        bounding box        basis
   ======= ============= ============= =================== ==========================
   slice   133.92 um     160.38 um     21,478 um2          43,050 cells and 8 SRAMs at
                                                           52% starting utilization
   top     337.824 um    521.1 um      176,040 um2         the slice's outline with the
                                                           margins, channels and spine
                                                           above; notch 27% of the box
   ======= ============= ============= =================== ==========================
