Melaleuca-TLP interface
=======================

Melaleuca-TLP packs the transaction headers of one scale-up link port into
64-byte half-flits for the data-link layer, and unpacks the header half-flits
that the data-link layer receives. This document states what is seen at the
ports and registers of the top (``mel_top``) and of the slice (``mel_slice``).
It is complete enough to verify the block from. Sizes and rules given here are
binding. The derivations of depths, budgets and lengths are in the
specification.

The parameter ``WAYS`` (2 to 6, default 4) sets the number of address bases
per stream. Every time below is in cycles of ``clk`` unless it names
``ring_clk``. An edge is a rising edge of the named clock.

Conventions
-----------

A valid/ready transfer takes place at an edge at which both valid and ready
are high. Every output of the top and of the slice is driven by a register.
A data output holds its last value while its valid is low, and is zero after
reset. A header that leaves a receive port is therefore visible on the data
output until the next one replaces it.

Headers and slots
-----------------

A line is 64 bytes, so the line address of a request is ``addr[56:6]``
(51 bits). A stream id is 8 bits. Its top two bits name the slice that owns
the stream, and slice *k* is given only streams with ``stream[7:6] = k``. The
slice does not check those bits. It indexes its caches by ``stream[5:0]``.

.. table:: Request header (96 bits)

   ======== ========== ============================
   bits     field      notes
   ======== ========== ============================
   56:0     ``addr``   byte address
   64:57    ``stream``
   70:65    ``opcode``
   82:71    ``tag``
   88:83    ``len``
   95:89    ``attr``
   ======== ========== ============================

.. table:: Response header (48 bits)

   ======== ==========
   bits     field
   ======== ==========
   7:0      ``stream``
   19:8     ``tag``
   23:20    ``status``
   29:24    ``opcode``
   47:30    ``other``
   ======== ==========

A half-flit is 512 bits: the control slot in bits 63:0 and slots 1 to 7, slot
*j* in bits ``64*j+63 : 64*j``. Every header half-flit carries the headers of
one slice only.

.. table:: Control slot

   ======== ======================================================
   bits     content
   ======== ======================================================
   20:0     kind of slot *j* (1 to 7) in bits ``3*(j-1)+2 : 3*(j-1)``
   22:21    index of the slice whose headers the half-flit carries
   63:23    zero when sent, ignored when received
   ======== ======================================================

.. table:: Slot kinds

   ==== ============================= =====================================
   code kind                          content of the 64-bit slot
   ==== ============================= =====================================
   0    empty                         zero
   1    response                      bits 47:0 the header, 63:48 zero
   2    compressed request            see below
   3    full-address request, first   bits 63:0 of the request header
   4    full-address request, second  bits 31:0 header bits 95:64, 34:32 the
                                      way, 63:35 zero
   5-7  reserved                      never sent
   ==== ============================= =====================================

The two slots of a full-address request stand in one half-flit, the first in
slot *j* and the second in slot *j+1*.

.. table:: Compressed request slot

   ======== ====================================================
   bits     field
   ======== ====================================================
   2:0      ``way``
   18:3     ``delta``, the signed line delta (line minus base)
   24:19    ``addr[5:0]``, the offset within the line
   32:25    ``stream``
   38:33    ``opcode``
   50:39    ``tag``
   56:51    ``len``
   63:57    ``attr``
   ======== ====================================================

The slots of a half-flit are filled from slot 1 upwards with no gap, and the
slots after the last header are empty. A receiver skips an empty slot wherever
it stands, so a gap that a sender should not leave loses nothing, except
between the two slots of a full-address request, which it splits. Within one
slice, slots are sent in the order in which their headers were accepted. A
request and a response accepted at the same edge are sent request first.

Address compression
-------------------

Each slice keeps, for each of its 64 streams, ``WAYS`` bases on the transmit
side and a mirror of them on the receive side. A base is a 51-bit line address
with a valid bit. After a core reset every valid bit is clear.

For a request with line ``L`` on stream ``s``, the difference from way *w*
is ``D(w) = (L - base(s,w)) mod 2**51``, read as a 51-bit two's-complement
number. Way *w* hits when it is valid and ``D(w)`` lies in -32768 to 32767.

- When a compressed request is allowed (register ``CTRL.compress``) and some
  way hits, the lowest hit way *w* is used, and a compressed slot with
  ``way = w`` and ``delta = D(w)[15:0]`` is sent.
- Otherwise the victim way *v* is the stream's round-robin pointer, which then
  advances to ``(v + 1) mod WAYS``. A full-address request naming *v* is sent.
  The pointer of every stream is 0 after reset and moves only on a miss.
- In both cases the used way's base becomes ``L`` and its valid bit is set.

Every request is looked up against the bases as updated by all earlier
requests of its slice, however close together they arrive. Two requests on
one stream at consecutive edges are both compressed when the second lies
within range of the first.

The receiver applies the same update from the slot alone. A full-address slot
writes ``L`` into the mirror way that it names and sets its valid bit. A
compressed slot computes ``L = (base(s,way) + sign_extend(delta)) mod 2**51``
and writes ``L`` back. The decoded header equals the header that was sent.

Responses are never compressed.

Fabric ports (per slice)
------------------------

.. table:: Slice fabric ports (the top's ``fab<k>_*`` carry the same signals for slice *k*)

   ====================== ==== ===== =========================================
   port                   dir  width function
   ====================== ==== ===== =========================================
   ``fab_req_valid``      in   1     request offered
   ``fab_req_ready``      out  1     request accepted at this edge if valid
   ``fab_req_hdr``        in   96    request header
   ``fab_rsp_valid``      in   1     response offered
   ``fab_rsp_ready``      out  1     response accepted at this edge if valid
   ``fab_rsp_hdr``        in   48    response header
   ``fab_rx_req_valid``   out  1     received request, one cycle
   ``fab_rx_req_hdr``     out  96    received request header
   ``fab_rx_rsp_valid``   out  1     received response, one cycle
   ``fab_rx_rsp_hdr``     out  48    received response header
   ====================== ==== ===== =========================================

A slice accepts one request and one response at every edge while the link
accepts its half-flits. A ready may fall while valid is high, and the header
must then be held until it is accepted. At the slice, both readies are low at
every edge after the first edge that samples ``rst_n`` low, and high again from
the third edge that samples it high.

The receive ports have no ready: the fabric reserves its buffers by credits
that travel inside the headers. Each class keeps the order of its stream: for
one slice, requests leave ``fab_rx_req_*`` in the order in which the partner
slice accepted them, and responses leave ``fab_rx_rsp_*`` likewise. The order
of a request against a response is free.

Transmit latency is counted from the edge at which a request or response is
accepted to the edge that puts the half-flit carrying it on ``dl_tx_*``, so a
header accepted at edge 0 whose half-flit is first seen with ``dl_tx_valid``
high at edge 7 has a latency of 6. With ``dl_tx_ready`` held high and the
other slices idle, it is at most 9 cycles. The design gives 6 when the packer
sends the header at once, and at most 8.

Data-link transmit
------------------

.. table:: Data-link transmit ports

   =================== ==== ===== ==========================================
   port                dir  width function
   =================== ==== ===== ==========================================
   ``dl_tx_valid``     out  1     a header half-flit is offered
   ``dl_tx_ready``     in   1     the data-link layer takes it at this edge
   ``dl_tx_data``      out  512   the half-flit
   =================== ==== ===== ==========================================

The top offers one half-flit per cycle while any slice has one waiting, and
serves the slices that have half-flits waiting in round-robin order. With
``dl_tx_ready`` held high and every slice saturated, a half-flit leaves at
every edge. An offered half-flit (``dl_tx_valid`` and ``dl_tx_data``) holds
while ``dl_tx_ready`` is low. The data-link layer pairs half-flits into flits
as it chooses.

Data-link receive
-----------------

.. table:: Data-link receive ports

   ========================= ==== ===== ======================================
   port                      dir  width function
   ========================= ==== ===== ======================================
   ``dl_rx_valid``           in   1     a half-flit arrives
   ``dl_rx_hdr``             in   1     it is a header half-flit (else payload)
   ``dl_rx_last``            in   1     it is the second half of its flit
   ``dl_rx_data``            in   512   the half-flit
   ``dl_rx_verdict_valid``   in   1     a flit verdict, one cycle
   ``dl_rx_verdict_good``    in   1     the flit was received good
   ``dl_rx_enable``          out  1     the block takes flits and verdicts
   ========================= ==== ===== ======================================

Half-flits arrive at most one per cycle, first half then second half of each
flit. A payload half-flit is ignored apart from its ``dl_rx_last``. The
verdict of each flit arrives exactly four cycles after the flit's second half,
so verdicts come in flit order. Every slice sees the flit end and the verdict
two edges after the pins.

- A good verdict releases the headers of that flit to the receive decoder.
- A bad verdict drops the headers of that flit only. Flits before and after
  it are judged by their own verdicts, so the replayed copy, which the
  data-link layer sends after the bad flit (go-back-N), is taken when good.
- The decoder updates the mirror only from good flits, which the data-link
  layer delivers in the partner's send order.

``dl_rx_enable`` is low while the core domain is in reset and rises when the
slices are ready to take a half-flit. While it is low the data-link layer
delivers no half-flit and no verdict, and acknowledges nothing to its partner.
After it rises, delivery starts with the first half of a whole flit, and no
verdict is sent for a flit delivered before it fell. The data-link layer
treats its fall as a link reset, so the link partner's transmit cache is reset
with this port's receive mirror. When ``rst_n`` falls again soon after it
rose, ``dl_rx_enable`` can rise for as little as one cycle, and its fall is a
link reset as always.

Arrival bound. For each slice, the header half-flits that arrive must keep to
the bound below in every window of *n* consecutive cycles. Half-flits of good
and bad flits count alike, and so does every replayed copy.

.. table:: Arrival bound, per slice

   ======================================== ===============
   quantity                                 limit
   ======================================== ===============
   header half-flits of the slice           ``n/2 + 3``
   decoder runs in them                     ``n + 45``
   ======================================== ===============

A run is the work that the slice's receive decoder does in one cycle. The
slice's header half-flits are read as one sequence of slots, in arrival order
and in slot order within each half-flit. A full-address pair is a first slot
directly followed by its second slot in the same half-flit, and it is one
request item. Empty slots are skipped, but not inside a pair, so a first slot
and a second slot with an empty slot between them, or in two half-flits, are
two request items. A response slot is a response, and every other slot, a
reserved kind included, is a request item. A run starts at the first slot that
no earlier run holds and takes the slots after it while it holds at most one
request item and one response and while they stand in the half-flit where it
started or in slots 1 and 2 of the next half-flit. A pair that starts in slot
2 of the next half-flit ends the run. Runs are counted in this way from the
first half-flit after ``dl_rx_enable`` rises, and a window holds the runs that
start in it.

Consecutive halves. Once the first half-flit of a flit has arrived, its second
half-flit, header or payload, must arrive in the next cycle. A flit crosses the
link as one unit at one half-flit a cycle, so a data-link layer that forwards
half-flits as they arrive delivers the two halves back to back. Replayed flits keep the rule too. The slice
does not check it. The store depth relies on it as much as on the bound,
because a flit whose halves arrive apart can fill the store while the bound is
kept.

The data-link layer must keep the bound with everything it delivers. A
replayed flit counts a second time, so keeping the original spacing is not
enough: a replay must be held until it fits, and new half-flits behind it
likewise. A Melaleuca-TLP partner keeps the bound with what it sends (the
specification proves it). The bound sets the depth of the receive store,
which the specification derives. When the store is full, an arriving
half-flit is dropped whole and ``STATUS.overflow`` is set. A dropped half-flit
can leave the receive mirror out of step with the partner's transmit cache, so
that later requests decode to wrong addresses with no error flagged. After
``STATUS.overflow`` the link must be reset with a core reset.

Protocol errors at the receiver. A compressed slot that names a way that is
invalid in the mirror or not below ``WAYS``, a reserved kind, or a
full-address pair that is split or starts at slot 7 is dropped and sets
``STATUS.protocol``. No header leaves for it and the mirror is unchanged. A
full-address request that names a way not below ``WAYS`` carries its whole
address, so it is delivered, no way is updated, and ``STATUS.protocol`` is not
set.
A verdict with no flit waiting for it sets ``STATUS.verdict`` and is ignored.

Configuration ring
------------------

.. table:: Ring ports (``ring_clk`` domain)

   =================== ==== ===== =============================================
   port                dir  width function
   =================== ==== ===== =============================================
   ``ring_in_valid``   in   1     a packet arrives
   ``ring_in_data``    in   64    the packet
   ``ring_out_valid``  out  1     a packet leaves
   ``ring_out_data``   out  64    the packet
   ``ring_node_id``    in   6     this node's address, a static strap
   =================== ==== ===== =============================================

.. table:: Ring packet

   ======== =========== ===================================================
   bits     field       values
   ======== =========== ===================================================
   63:58    ``node``    destination of a request, source of a reply
   57:56    ``type``    0 read request, 1 write request, 2 read reply,
                        3 write reply
   55:54    ``status``  in a reply: 0 done, 1 core in reset, 2 no such
                        register; zero in a request
   53:48    zero
   47:32    ``addr``    register address
   31:0     ``data``    write data, or read data in a read reply
   ======== =========== ===================================================

A packet that is not a request for this node (``node`` differs from
``ring_node_id``, or ``type`` is a reply) leaves unchanged on ``ring_out_*``
at the edge after the one that samples it on ``ring_in_*``. A request for this
node is taken off the ring, and the node later sends its reply, with its own
id in ``node``, ``addr`` echoed, and ``data`` the read data (a read) or the
write data (a write). A read answered with status 1 or 2 carries data 0.

The whole ring carries one access at a time: the ring master sends a request
only after the reply to the previous one has come back, and a node never
receives a packet to forward while its own reply is due. A packet that breaks
this rule is not protected. A request for this node that arrives while the
node has an access in progress is dropped without a reply.

The node serves its requests through a four-phase request and acknowledge
handshake into the core domain. While the core domain is in reset, it
answers each request for it at once with status 1.

Registers
---------

The register address has 16 bits. Bits 15:8 select the target and bits 7:0
the register. Every register is 32 bits. An address whose target is not
listed gets status 2. A register index that a target does not have reads zero
and ignores writes, with status 0. Bits that a register's row does not name
read as zero and ignore writes.

.. table:: Targets

   ========= ==============
   addr 15:8 target
   ========= ==============
   0x00      top
   0x01      slice 0
   0x02      slice 1
   0x03      slice 2
   0x04      slice 3
   ========= ==============

.. table:: Top registers

   ===== ============ ==== =======================================================
   index name         type content
   ===== ============ ==== =======================================================
   0x00  ``ID``       ro   bits 5:0 ``ring_node_id``, 10:8 ``WAYS``, 31:16 0x4D54
   0x01  ``TX_HF``    ro   half-flits taken on ``dl_tx_*``, wrapping
   0x02  ``RX_HF``    ro   header half-flits received on ``dl_rx_*``, wrapping
   ===== ============ ==== =======================================================

.. table:: Slice registers

   ===== ============== ===== ==========================================================
   index name           type  content
   ===== ============== ===== ==========================================================
   0x00  ``CTRL``       rw    bit 0 ``compress``, 1 after reset: compressed requests allowed
   0x01  ``STATUS``     rw1c  bit 0 ``overflow``, 1 ``protocol``, 2 ``verdict``; sticky
   0x02  ``TX_REQ``     ro    requests accepted, wrapping
   0x03  ``TX_RSP``     ro    responses accepted, wrapping
   0x04  ``TX_HIT``     ro    requests sent compressed, wrapping
   0x05  ``RX_REQ``     ro    requests delivered on ``fab_rx_req_*``, wrapping
   0x06  ``RX_RSP``     ro    responses delivered on ``fab_rx_rsp_*``, wrapping
   0x07  ``RX_BAD``     ro    flits with a bad verdict that held a header half-flit of this slice, wrapping
   ===== ============== ===== ==========================================================

``RX_BAD`` counts a bad flit whose header half-flit for this slice held only
empty slots, and one whose header half-flit the full store dropped. Reads and
writes other than those listed leave every register unchanged.
A counter and a status bit that are set at the same edge as a write or clear
of that register take the event: the event wins.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous, active low, and are synchronized inside the block. Every
control register is reset synchronously. Wide data registers (header
pipelines, landing and store entries, and the holding registers of the ring
crossing) have no reset, and every output is still zero after reset.

.. table:: Resets

   ============== ========================= ==========================================
   reset          minimum low time           effect
   ============== ========================= ==========================================
   ``rst_n``      32 ``clk`` cycles and 8    clears every core register: the transmit
                  ``ring_clk`` cycles        bases and pointers, the receive mirror,
                                             the stores, counters and ``CTRL``
   ``ring_rst_n`` 8 ``ring_clk`` cycles      clears the ring node and the ring side of
                                             the crossing
   ============== ========================= ==========================================

These lengths hold while the ``ring_clk`` period is at least 11/6 of the
``clk`` period, as it is with the specification's clocks (``clk`` at
1.0625 GHz, ``ring_clk`` at 250 MHz). Both clocks run during either reset.
Apart from the resets, ``ring_clk`` may stop while no ring access is in
progress.

Only ``rst_n`` clears the transmit cache and the receive mirror, so a link
reset that the link partner starts must reach this block as a core reset. A
core reset alone is a link reset: ``dl_rx_enable`` falls, the readies fall,
half-flits in flight are lost, and the link partner resets its transmit
cache. The ring keeps forwarding, and requests for this node get status 1
from at most 6 ``ring_clk`` cycles after ``rst_n`` falls until at most 6
``ring_clk`` cycles after it rises, the delay of the core reset's
synchronized copy in the ring domain.

.. table:: Outputs at the top's pins around a core reset, counting the first ``clk`` edge after ``rst_n`` changes as edge 1

   ==================== ============================ ============================
   output               low at every edge from       high at every edge from
   ==================== ============================ ============================
   ``dl_rx_enable``     edge 4 after the fall        edge 7 after the rise
   both readies         edge 5 after the fall        edge 6 after the rise
   ==================== ============================ ============================

Each edge is one later when the synchronizer misses edge 1.

A ring reset alone leaves the core running. The ring side drops its request
flag, and an access that the core has already seen may still complete in the
core (a write takes effect) while its reply is lost.

After either reset ends, the first access is served normally: a header
offered at the first edge at which its ready is high is accepted, and a ring
request sampled on ``ring_in_*`` at the fourth ``ring_clk`` edge after
``ring_rst_n`` rises, or later, is served.

Requests that meet
------------------

.. table:: Outcomes where requests meet on one address or resource

   ================================================ ================================================
   case                                             outcome
   ================================================ ================================================
   back-to-back requests on one stream (distance    each is looked up against the bases left by every
   1, 2, 3 or more cycles)                          earlier request; both compress when in range
   two streams on one way SRAM word (same           they share the bases; sender and receiver stay in
   ``stream[5:0]``, other top bits)                 step, so headers are still decoded right
   a full-address request's victim                  the stream's round-robin pointer, even when
                                                    another way is invalid
   a request hitting several ways                   the lowest hit way
   a request and a response at one edge             both accepted; the request's slot goes first
   a ring access against a core reset               status 1 while the core is in reset; an access
                                                    the core had taken before the reset may be lost
   a ring access against a ring reset               reply lost; a write the core had seen completes
   a bad verdict against the flits behind it        only its own flit is dropped; later flits are
                                                    judged by their own verdicts
   a good verdict for a flit with no slots of a     nothing changes in that slice
   slice
   a register write and an event on one register    the event wins
   ================================================ ================================================

Scan and test
-------------

.. table:: Test ports

   ================= ==== ===== ================================================
   port              dir  width function
   ================= ==== ===== ================================================
   ``scan_en``       in   1     1 in shift mode, 0 in functional mode
   ``scan_in``       in   36    chain inputs: 8*k to 8*k+7 slice *k*, 32 to 34
                                the top's core chains, 35 the ring chain
   ``scan_out``      out  36    chain outputs, as ``scan_in``
   ================= ==== ===== ================================================

The slice has ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains shift at the
rising edge of their clock while ``scan_en`` is high. ASAP7's scan flop has
only an inverting output, so a bit inverts at each flop. Each chain's length
and the number of inversions along it are given in the specification.

Slice ports
-----------

The slice has the fabric ports above without the index, ``clk``, ``rst_n``
(a registered, active-low reset from the top), ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]`` and the spine ports below. Every slice port is registered
directly inside the pin.

.. table:: Slice spine ports

   ========================= ==== ===== ==============================================
   port                      dir  width function
   ========================= ==== ===== ==============================================
   ``sp_tx_valid``           out  1     a half-flit is pushed to the landing FIFO
   ``sp_tx_kind``            out  21    control bits 20:0 of the half-flit
   ``sp_tx_slots``           out  448   slots 1 to 7, slot *j* in ``64*(j-1)+63 : 64*(j-1)``
   ``sp_tx_credit``          in   1     one landing entry freed, one cycle
   ``sp_rx_valid``           in   1     a header half-flit of this slice
   ``sp_rx_flit_end``        in   1     a flit ended (any slice or payload)
   ``sp_rx_kind``            in   21    control bits 20:0
   ``sp_rx_slots``           in   448   slots 1 to 7
   ``sp_rx_verdict_valid``   in   1     a flit verdict
   ``sp_rx_verdict_good``    in   1     good
   ``sp_cfg_valid``          in   1     register access, one cycle
   ``sp_cfg_write``          in   1     write (else read)
   ``sp_cfg_addr``           in   8     register index
   ``sp_cfg_wdata``          in   32    write data
   ``sp_cfg_ack``            out  1     access done, one cycle, within 4 cycles
   ``sp_cfg_rdata``          out  32    read data, with the ``sp_cfg_ack`` of a read
   ========================= ==== ===== ==============================================

With the acknowledge of a write, ``sp_cfg_rdata`` keeps its last value. The
slice starts with three credits after reset and pushes only with a credit.
Each landing FIFO in the top has three entries and returns a credit when it
passes an entry to the arbiter.
