Slice equivalence with an answer (run e2)
=========================================

The CI gate's proof of the slice's stitched netlist against its RTL had ended with no answer within its
900 s budget since run e1. The reference that synthesis writes from the RTL holds two unknowns: two reads in
the receive store index past the end of their arrays (``release_index[release_read4]`` and
``release_read5`` on the 24-entry array, and ``judged_select[(k - release_fill) % 2]``). The proof required
the netlist to agree for every value of them, and so had first to show those states unreachable, which used
up the budget. A bounded induction proof on a scratch copy of the receive store (depth 3) shows that the read
pointers stay below 24 after reset, with ``release_read4`` and ``release_read5`` four and five ahead of
``release_read``; the other index is out of range only on the branch that is not selected. The proof now
takes the reference's unknowns as free choices, and the gate prints the findings behind them beside the
verdict.

.. table:: Jobs on the netlists of run so2, eight threads, 900 s budget

   ============================================== ========== =====================================
   job                                            wall time  verdict
   ============================================== ========== =====================================
   unknowns held to every value (before)          12 m 49 s  no answer (budget)
   unknowns as free choices                       17 to 21 s EQUIVALENT, certificate checked
   the same, inverter added on the D input of     1 m 15 s   NOT-EQUIVALENT
   ``u_fab_if.e0_req_valid``
   the same, inverter added on the D input of     2 m 17 s   NOT-EQUIVALENT
   ``u_rx_store.release_read4[3]``
   ============================================== ========== =====================================

The polarity suspect that run e1 named on ``u_fab_if.e0_req_valid`` is the flop's inverting output, which
the register list marks as inverted; the same list appears in every failing run, and the unaltered netlist is
proved equal. The induction proof was run once on a scratch copy and is not part of the repository.
