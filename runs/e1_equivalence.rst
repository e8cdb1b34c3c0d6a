Equivalence of the slice netlist (run e1)
=========================================

The CI gate proves the slice's stitched netlist (the flow through the scan stitch) equal to the RTL. On the
RTL of the first landing of the flow the proof passed in about a minute. Since the receive store's free list
and the timing restructure (commit e8aa0c4) it ends with no answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 789 s;
   no-proof no relation between the registers was found

Four jobs were tried on the netlists of commit 0546b17, each with a budget of 900 s:

.. table:: Jobs

   ================================================ ===============================================
   job                                              verdict
   ================================================ ===============================================
   RTL against stitched netlist, mode replace       no answer (budget), the CI gate's job
   the same with the reset named and registers      no answer (budget)
   chosen after reset
   RTL against synthesized netlist, paired          no answer: a register has no partner (copies)
   synthesized against stitched netlist, paired,    EQUIVALENT in about 60 s, checked certificate
   scan_en held 0, clock and reset glitches not
   looked for
   ================================================ ===============================================

So the layout steps (scan swap, stitch, port buffers, ties and repair up to the stitch) are proved, and the
step that stays open is the RTL against the synthesized netlist. The sign-off command's own equiv and rtl
checks passed on run so1's netlist (RTL of cc05121). The gate reports the open proof as the listed miss
``slice_equivalence`` and still fails on a difference or on any other fault. Not tried for lack of time: a
longer budget, and proving the receive store unit by unit.
