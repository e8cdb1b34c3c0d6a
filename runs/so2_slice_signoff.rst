Slice rebuilt and signed off (run so2)
======================================

The slice was taken from synthesis to GDS and its views on the restructured RTL (commit 72501d5), and then
through the whole sign-off. Eight threads, on the project's build folder, not a clean clone.

First pass. The routed slice missed setup by 13.7 ps at SS. Every failing path ran from ``fab_rsp_valid`` to
``u_fab_if.e0_rsp_hdr[*]``, with four hold buffers in front of the register:

::

   560.00  827.28 v input external delay
    39.17  945.11 v rebuffer6039/Y (BUFx6f_ASAP7_75t_L)
    31.40 1036.24 v hold19790/Y (BUFx2_ASAP7_75t_R)
    ...
    30.20 1135.29 v hold25353/Y (BUFx2_ASAP7_75t_R)
                  -13.65   slack (VIOLATED)

Global routing had estimated +5.8 ps on the same paths; the extraction read them 20 ps slower. The hold repair
on global routes had spent that margin. Both repairs on global routes now keep 20 ps of setup, and a repair
stage on the routed database (``flow/slice/10_eco.tcl``) extracts the slice, repairs hold against the
extraction with 8 ps in hand at FF, and routes the changed nets again. It added 1,005 hold buffers, and the
router ended with no violation.

Second pass. The top's flow (run t3) showed that ``u_slice0``, whose fabric ports stand on the die's north
edge, could not reach its lowest receive outputs within the fabric budget, because the slice's fabric pins
had spread over the whole west edge. They now keep to the northern 70 um, as the specification's budget
assumes.

.. table:: Routed slice

   ================================ =============== ============= ================
   figure                           first pass      repair stage  pins moved (so2)
   ================================ =============== ============= ================
   setup at SS, flow's extraction   -13.7 ps        +8.0 ps       +12.7 ps
   hold at FF, flow's extraction    +2.5 ps         +9.4 ps       +8.2 ps
   routing violations               0               0             0
   ================================ =============== ============= ================

The first whole run failed only gate simulation: from one random start of three, the arbiter's assertion
``no_push_when_full`` fired at the first edges, before the distributed reset had reached the register that
disables it. The bench now turns the design's assertions on once both resets have acted. The second whole run
(``signoff run signoff/slice.toml --record``) gave SIGNOFF PASS: 27 checks passed, and frozen, antenna,
rebuilt, levels, goals, faults and record had nothing to judge. The excerpt is in
``excerpts/slice_signoff_so2.txt`` and the figures in ``signoff.csv``.

.. table:: Sign-off figures of run so2

   ============================== =====================
   figure                         value
   ============================== =====================
   setup, func SS                 +23.1 ps
   hold, func FF                  +7.8 ps
   port skew, clock skew          16.3 ps, 25.0 ps
   clock insertion at SS          247.9 ps
   static IR drop                 0.81% (5.7 mV)
   power at TT                    70.5 mW (58.8 mW in the SRAMs' views and their estimate)
   placed cells, utilization      61,287, 60.6%
   DRC, routing violations        0, 0 (17,676 markers in 12 rules of stock blocks, not judged)
   mutants, control mutants       100%, 95%
   lines, branches                100%, 100%
   ============================== =====================

The SRAMs' power is their timing view's figure plus the 1.5 mW estimate, so power and IR drop are estimates.
The DRC deck ran on 48 of the die's 238 windows, as the command draws them. The goals for the outline at RTL
freeze were added to the configuration after this run. Run so3 repeated the whole run with those goals and the
bench's new stimulus of run m1 (commit f3f3cfd): SIGNOFF PASS, 28 checks passed, the outline's three goals
among them, with the same layout figures (``excerpts/slice_signoff_so3.txt``).
