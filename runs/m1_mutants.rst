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
