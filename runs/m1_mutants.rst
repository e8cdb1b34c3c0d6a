Surviving mutants (run m1)
==========================

The sign-off command's mutant check passed at both levels, with four survivors at the top and one at the
slice. Each was traced to what it changes at the ports. Two were caught by new stimulus in the ``burst``
run; three change nothing that a partner keeping to the interface document can see, and stay as survivors
with the argument below. Runs: ``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
with the default draw, before and after the bench change.

.. table:: Survivors

   ==== ===== ================================================= ===========================================
   #    level mutant                                            outcome
   ==== ===== ================================================= ===========================================
   99   top   ``u_slice3.u_fab_if.response_fits[9]`` stuck at 1 caught: a stall in which the open
                                                                half-flit stops at six slots overflows the
                                                                slot FIFO
   104  top   a compare in ``u_slice1.u_fab_if.req_ready_next`` caught: the readies behind a stalled link,
              inverted                                          checked against the ready rule at four
                                                                fill levels
   5    top   ``u_slice2.u_rx_store.record_read[1]`` inverted   survives: see below
   108  top   ``u_slice2`` reset dropped from ``sp_tx_valid``   survives: see below
   97   slice ``u_rx_decode.way_exists`` stuck at 1             survives: see below
   ==== ===== ================================================= ===========================================

Survivor 5. The inverted bit makes bit 1 of the record pointer, as the store sees it, toggle at every edge,
and the write and the read index see the same toggle. A record written at one edge and read at another is
found in its slot when the two edges are an even number apart. Every verdict comes exactly four cycles after
its flit's second half, and flit ends and verdicts pass the same number of register stages, so every record
is read an even number of edges after it was written. Two live records never share a slot. Only a verdict
at an odd distance would show the mutant, and the interface document does not allow one.

Survivor 108. The same reset clears the packer's counts, so after the first reset edge nothing is pushed. The
only difference is one push of an empty half-flit in the cycle after the slice's first reset edge. The top's
arbiter takes its reset from the same register stage as the slice's reset pin, one edge earlier, so its
landing FIFO is in reset when that push arrives. The push could escape only behind a synchronized reset of
two cycles or less, and a core reset lasts at least 32 ``clk`` cycles.

Survivor 97. With ``WAYS`` at 4 the mutant marks an update for a full-address request that names way 4 to 7,
but no valid bit and no SRAM write enable matches such a way, so the mirror is unchanged. The other effect,
on the bypass selects, changes only the base of a following compressed request that names the same way,
which is a protocol error whatever its base, with the same error flag and the same undelivered header.

.. table:: Figures

   ===== ============= ============= =================
   level lines         branches      mutants (control)
   ===== ============= ============= =================
   top   99.5%         98.9%         96.7% (85% before, 95% after)
   slice 100%          100%          100% (95%)
   ===== ============= ============= =================

The ``burst`` run grew from 4,147 to 22,051 cycles. Its ready check encodes the specification's ready rule
(section Slot FIFO and ready rule), which is stricter than the interface document, where a ready may fall at
any time; it must follow that rule if the rule changes. The arguments above were worked from the RTL and the
interface document; no formal proof of them was run.

Formal check (run m2)
---------------------

Run m2 checks each survivor on a miter: the smallest module that holds it and a copy with the mutant, made
from the RTL at run time by a sed script, take the same inputs, and their outputs are compared at every edge.
The inputs keep only to rules of the interface document and the specification. ``make prove-survivors``
proves the three miters by k-induction, and ``make prove-survivors-bad`` runs each without the rule that
hides its mutant, which must end on a counterexample. Both ran through make on the files of 559c45b (the RTL
of 689661b), each proof at one thread and the three side by side; the times below are that run's.

.. table:: Survivor proofs (run m2)

   ==== ============================ =============================================== ======== ====== ==========
   #    module                       rules kept                                      result   time   spoiled
   ==== ============================ =============================================== ======== ====== ==========
   5    ``mel_rx_store``, 6 entries  half-flits one a cycle in pairs, verdict four   proved   1624 s fails at 4
                                     cycles after its flit end
   97   ``mel_rx_decode`` with the   none on the heads                               proved   22 s   fails at 8
        receive output registers
   108  ``mel_tx_pack``              core reset of at least 32 cycles                proved   564 s  fails at 35
   ==== ============================ =============================================== ======== ====== ==========

Survivor 5 needs one rule more than the argument above names. Two live records stay apart only because flit
ends are at least two cycles apart. With flit ends on consecutive cycles, the mutant places a record written
three edges after another on that record's slot. The interface document does not allow that spacing, since a
flit is two half-flits. The store was proved with 6 entries rather than 30 and with its data inputs tied. The
proof compares the valids, the events, the free list and every valid select, and the entry data follows those
selects through the same logic in both copies; that last step and the reduction to 6 entries rest on the
structure of the RTL, not on the proof. The spoiled search runs at 30 entries.

For survivor 97 the decoder's own header register does change. A compressed request that names way 5 to 7
after a full-address request naming that way takes another base through the bypass, and its header differs
while its valid is low. The slice's receive register loads only with the valid. The way memories are
modelled as a free word read alike by both copies, which holds because the miter also proves that both
copies drive every memory port alike. Survivors 97 and 108 assume that both copies power up in the same
state. WAYS other than 4 and the store at 30 entries were not proved, and the proofs of survivors 5 and 108
take about 27 and 9 minutes, so they stay out of ``own-checks`` and out of CI.
