Protocol models
===============

Address compression only works while the receive mirror of every slice
follows the transmit cache of its link partner exactly, through replay,
verdicts, resets and a pipeline that reads a base before the previous
update has landed. Two Murphi models check this at a reduced size. The
message model (``model/messages.m``) follows headers from the partner's
cache across a go-back-N link into the receive store and the mirror. The
pipeline model (``model/pipeline.m``) runs the slice's transmit pipeline,
its packer and credits, and the receive decoder edge by edge. The rules
that the models forced are listed below as rules of the specification,
and every counterexample is a testbench case.

Running the models
------------------

``make model`` (or ``make -f model/model.mk model``) generates each
verifier with Rumur (Debian package ``rumur``, version 2025.02.02),
compiles it with ``-O2 -mcx16``, and runs it on four threads with a limit
of 300 s. The target fails when a model reports an error, when a cover
is never reached, or when the limit stops it. Logs go to ``build/model``.
The models are not run in CI.

.. table:: Results on four threads

   ============= ========== ============ ========= ============
   model         states     rules fired  time      result
   ============= ========== ============ ========= ============
   messages.m    8,774,358  29,189,642   128 s     no error
   pipeline.m    1,865,897  15,712,872   63 s      no error
   ============= ========== ============ ========= ============

Most of the time goes into the liveness checks. The pipeline model's
states divide into about 797,000 for the transmit compressor, 756,000 for
the receive decoder and 313,000 for the packer.

Both models undefine every field that holds no data (empty queue entries,
the base of an invalid way, the delta of a full-address slot), and both
treat states whose lines differ by a rotation of the line space as one
state, which divides the state count by up to the number of lines.

Message model
-------------

The partner's transmit slice applies the sequential rule of the interface
document (section Address compression) at the edge at which it accepts a
request, and queues the slot. Its data-link layer packs up to two headers
into a flit, one per half, sends it, and keeps every flit from a bad one
onward for replay. This port's data-link layer delivers the two halves and
judges the flit at its end. After a bad flit it flags every flit bad until
the replayed copy arrives, 1 to 3 flits later. Verdicts follow in flit
order. The receive store captures each half, queues a record at each flit
end, and applies each verdict to the oldest record only. The decoder takes
released headers in order and updates the mirror. A link reset is a
nondeterministic event made of this port's core reset (``dl_rx_enable``
low, store and mirror cleared) and the partner's reset of its transmit
cache and replay buffer, in either order.

.. table:: Message model sizes

   ============================== ============================================
   item                           size in the model
   ============================== ============================================
   streams, ways                  1 stream, ``WAYS`` = 2
   line space                     8 lines (3 bits), wrapping
   delta range                    -2 to 1 (the 16-bit range scaled to 2 bits)
   requests in flight             2 accepted and not yet decoded
   replay gap                     1 to 3 flits, replay buffer of 4 flits
   flits waiting for a verdict    3
   link resets                    1 per run
   ============================== ============================================

.. table:: Message model checks

   ==================== =======================================================
   check                condition
   ==================== =======================================================
   data                 every decoded header has the stream and line sent
   order                headers are decoded in acceptance order, none is lost
                        or decoded twice, and no copy of a decoded header is
                        still in flight
   ownership            a mirror way is valid only where the partner's way is
                        valid, and the two caches are equal whenever nothing
                        is in flight
   unexpected messages  a verdict with no record, a compressed slot naming an
                        invalid mirror way, and more released headers than
                        were sent are errors
   progress             from every state, a state in which every accepted
                        request has been decoded can be reached, and no state
                        is stuck
   ==================== =======================================================

Covers show that a bad flit and its good replayed copy wait for verdicts
together, that the largest gap occurs, that a compressed request waits in
the replay buffer, that a reset can fall between two halves, and that
released headers remain when the partner resets first.

The model leaves out responses (never compressed), ``CTRL.compress`` = 0,
a second stream (streams share no state in the rules), store overflow and
the arrival bound (a rate, which the testbench checks), a
header half-flit that follows a payload half-flit in one flit, the
pipeline timing (the pipeline model), a nonconforming partner, the other
direction of the link, and a second reset in one run. Gaps of 4 to 10
flits are not run. They add nothing at the store, because with three
records waiting at most, every gap of two or more flits delivers the
replayed copy to a store that holds only bad records of the gap.

Pipeline model
--------------

One rule firing is one rising edge of ``clk``. The transmit compressor
has its way SRAMs with a read captured at E1 and a write that lands at E4,
the range checks registered at E2 over the SRAM data or the bypass, the
way choice at E3 with the distance-1 substitution, the valid flops, the
round-robin pointers, and the distance-2 and distance-3 bypasses. A read
of a word at the edge of its write returns an undefined value, so any use
of it is an error. Every request is compared at E3 with the sequential
rule applied in request order. The receive decoder's edges are counted
in the same way from its input register (R0). It has its mirror SRAMs and
valid flops, a read at R1, the add at R2 and the write at R4, with
bypasses at distances 1, 2 and 3, and it is fed by any sequence of slots
that the sequential rule produces. The packer has the E0 to E2 occupancy,
the slot FIFO, the open half-flit, the push rule, the credit counter and
its pin register, the landing FIFO of 3 entries, and the arbiter, which
passes the oldest entry at every edge when the link is uncontended and at
any edge otherwise.

The three parts share no state and run from their own start states.
Because E0 to E3 never stall, the compressor sees every pattern of
accepted requests, whatever the ready rule allows, and the packer sees
every mix of one-slot and two-slot requests. The input registers (E0 and
R0) delay every request alike and are left out of the compressor and the
decoder.

.. table:: Pipeline model sizes

   ============================== ============================================
   item                           size in the model
   ============================== ============================================
   streams, ways                  2 streams (symmetric), ``WAYS`` = 2
   line space, delta range        4 lines, -1 to 0
   slot FIFO, half-flit           16 slots, 7 slots
   landing FIFO, credits          3 entries, 3 credits
   ============================== ============================================

.. table:: Pipeline model checks

   ==================== =======================================================
   check                condition
   ==================== =======================================================
   compression          every request gets the slot kind, way and delta of the
                        sequential rule, at every distance
   decoding             every compressed slot decodes to the line sent and
                        never names an invalid mirror way
   FIFOs                the slot FIFO and the landing FIFO never overflow
   rate                 with the link uncontended, both readies are high at
                        every edge
   latency              with the link uncontended, no header takes more than
                        9 cycles from acceptance to the take at ``dl_tx_*``
   progress             the packer can always drain, and no state is stuck
   ==================== =======================================================

Covers show a same-stream request in range of the one just ahead,
a read and a write of one word at one edge, a decoder bypass at distance
1, a nearly full slot FIFO and a latency measurement.

The model leaves out ``CTRL.compress`` = 0, responses in the compressor,
the receive store's release of two entries to the decoder (the decoder
sees at most one request per edge at any spacing), the other slices at
the arbiter (an uncontended or freely stalling arbiter stands for them),
resets, and line spaces and stream counts above those in the table.

Rules fixed by the models
-------------------------

The following rules belong to the specification. The models depend on
each of them.

1. The receive store queues one record at every flit end, whether the
   flit holds slots of this slice, of another slice or payload. Each
   verdict takes the oldest record. A good verdict releases that record's
   slots, a bad verdict drops them, and no other record changes.
2. At most three records wait for a verdict. When a flit end and a verdict
   meet at one edge, the new record is queued and the verdict takes the
   oldest, which is never the new one.
3. A verdict that finds no record sets ``STATUS.verdict`` and is ignored.
   A conforming data-link layer never causes it.
4. Replay needs no spacing rule of its own at the store. Flits still end
   at most every second edge and each verdict still comes four edges
   after its flit, so rule 2 holds during replay, and the arrival bound
   of the interface document covers the slots. The partner keeps every
   flit from a bad one onward until each is judged good.
5. A core reset clears the first half of a flit already captured, every
   queued record and every released slot not yet decoded. No verdict
   follows for a flit delivered before ``dl_rx_enable`` fell. The partner
   drops its replay buffer and every slot encoded before its reset, and
   nothing is delivered from the first of the two resets until
   ``dl_rx_enable`` rises.
6. When the partner resets first, this port still applies verdicts that
   arrive and still decodes released slots until its own reset. Those
   headers were encoded before the partner's reset against a mirror not
   yet cleared, so they leave the port correctly.
7. A link reset clears both directions. The block clears its transmit
   cache only on ``rst_n``, so a link reset that the partner begins must
   reach this block as a core reset.
8. The receiver never chooses a way. A full-address slot names it.
9. The valid flops are written at the edge at which the SRAM word is
   written (E4, R4), and every bypass supplies the valid bit with the line.
10. The compressor takes the newest base of the same stream and way
    first. That is the request one edge ahead (by substitution at E3),
    then the E3 write register (distance 2), then its copy one edge later
    (distance 3), then the SRAM data and valid flops. The decoder does
    the same with the R2 adder register, the R3 write register and its
    copy. The SRAM data of a read at the edge of a write to the same word
    is never used.
11. The round-robin pointer is read and advanced at E3 only, so two
    misses on one stream at distance 1 take successive victims.
12. The push decision counts the credit in the pin register at once, so a
    credit returns 4 edges after its push (landing at E5, passed to the
    arbiter at E6 with the credit registered in the top, slice pin at E7,
    counted at the push decision of E8).
13. The packer moves whole headers from the FIFO into the open half-flit
    while they fit, up to seven slots at one edge. "The next header does
    not fit" looks at the FIFO head after that move or, when the FIFO is
    then empty, at the first header written into it at this edge.
14. At every edge both readies are set for the next edge when the FIFO
    occupancy after the edge, plus two slots for each request and one for
    each response in E1 and E2, plus three slots if ready is high now,
    plus three slots for the next edge, is at most the FIFO depth.
    Counting the headers actually accepted at this edge instead, as the
    specification does, leaves more room and is equally safe.
15. The slot FIFO holds 16 slots, which is enough only with the look-ahead
    of rule 13 (see Findings).

Findings
--------

Without the look-ahead of rule 13, a slot FIFO of 16 slots does not
sustain the rate of one slice alone. With a full-address request and a
response offered at every edge from reset and the link uncontended, the
packer holds six slots in the open half-flit with one credit, leaves a
pair behind in the FIFO, and the FIFO holds 6 slots while 9 more are in
E0 to E2. Both readies fall after the ninth edge. From then on they are
low one edge in eight, which gives 875 headers per 1000 cycles in each
class against 1000. Without the look-ahead, 17 slots still fail, while
18 slots, or a fourth landing entry with 16 slots, pass. With the
look-ahead, 16 slots keep both readies high for every pattern of requests
and responses, which agrees with the depth that the specification
derives. The transmit RTL does not test the fit against the header being
written. Its ready rule instead counts the slots that the next edge is sure
to move into the open half-flit, which serves the same purpose: the
workload run's per-slice phase measures 1000 headers per 1000 cycles in
each class with full-address requests, and case 8 checks it.

The interface document (section Fabric ports) counts latency to the edge
that loads the arbiter's output register, E6. By that count a lone header
takes 6 cycles, and the largest latency that the model finds, with the
link uncontended and any traffic of one slice, is 8 cycles (case 9), one
inside the limit of 9. The model itself measures to the edge at which the
data-link layer takes the half-flit, one later, and reads 7 and 9.

The interface document lets only ``rst_n`` clear the transmit cache, so
rule 7 needs the system to reset the block's core when the partner's core
resets.

Testbench cases
---------------

Each case comes from a counterexample, the shortest trace that a model
gives with the rule named left out (cases 1 to 8 and 10 to 14) or with
the latency limit set to 8 (case 9). Lines and deltas are translated to
full size. *X* is any
line address. Streams *s* and *t* belong to the slice under test and
differ in ``stream[5:0]``. Transmit cases are given as requests accepted
at successive edges of one slice with the link uncontended, and in the
loopback testbench they also drive the receive decoder.

.. table:: Cases for the testbench

   ==== ======================================= ================================== ==========
   case stimulus                                expected                           rule
   ==== ======================================= ================================== ==========
   1    *s*: line *X*, then line *X* at the     first full-address on way 0,       10
        next edge                               second compressed, way 0, delta 0
   2    *s*: *X*, then *X* + 32768, then *X*,   third compressed on way 0 with     10
        at successive edges                     delta 0 (way 1 is also in range,
                                                at delta -32768)
   3    *s*: *X*, then *X* - 32769, an idle     the last compressed on way 0,      10
        edge, then *X*                          delta 0 (its read meets the
                                                write of the first)
   4    *s*: *X*, then *X*, then *t*: *X* - 1,  the request on *t* is full-address 10
        at successive edges                     on way 0 of *t*
   5    *s*: *X* full-address, then *s*: *X*    the compressed slot decodes to     10
        compressed, decoded at successive       *X* with no protocol error
        decoder edges, then the same with one
        edge between them
   6    *s*: *X*, *s*: *X* + 32768, *t*: *X*,   the last decodes to *X*, reading   10
        *s*: *X* decoded at successive edges    through the bypass at distance 3
   7    *s*: *X*, *t*: any far line, *s*:       the last is compressed, way 0,     10
        *X* - 1, decoded at successive edges    delta -1, and decodes to *X* - 1
   8    one slice, a full-address request and   both readies high at every edge,   13
        a response offered at every edge from   1000 headers per 1000 cycles in
        reset, ``dl_tx_ready`` high             each class
   9    one slice otherwise idle, three         the first two reach ``dl_tx_*``    12, 13
        responses at successive edges           after 7 cycles, the third after 9
   10   flit A with headers is bad, the flit    every header decoded once, in      1, 4
        after it is flagged bad, then A and     order, ``STATUS.verdict`` stays 0
        the next flit are replayed at once
   11   a bad flit holding headers, replayed    each header leaves ``fab_rx_*``    1
        good                                    exactly once
   12   core reset between the two halves of a  no header of the cut flit leaves   5
        flit whose first half holds headers     after the reset, and the first
                                                flit after it decodes alone
   13   core reset while verdicts are due       none arrives after the reset,      3, 5
                                                ``STATUS.verdict`` stays 0, and
                                                the next flit's verdict applies
                                                to it
   14   core reset while a replay is pending    nothing sent before the reset      5
                                                leaves ``fab_rx_*`` after it
   ==== ======================================= ================================== ==========
