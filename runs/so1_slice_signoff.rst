First whole sign-off of the slice (run so1)
===========================================

The slice was taken from its placed database through the clock tree, routing on M1 to M5, fill, the GDS
merge and its views, and the sign-off command ran whole on it. The run used the RTL of commit cc05121 with the
24-entry store and the flow of 1973e7e, on a copy of the tree; the RTL of the later runs is restructured
(s5), so these figures are the layout of that earlier netlist.

.. table:: Key figures of so1

   =============================== ===============================================
   figure                          value
   =============================== ===============================================
   setup slack func, SS / TT / FF  +14.7 / +122.2 / +176.8 ps
   hold slack func, SS / TT / FF   +22.9 / +13.9 / +5.2 ps
   clock arrival SS / TT / FF      250 / 192 / 160 ps, skew 26 ps, slew at TT 29.8 ps
   port skew                       12 ps
   routing                         0 violations, no opens or shorts, 450,533 um
   DRC, LVS                        0 judged markers (16,199 stock), 7 of 7 LVS items
   IR drop                         0.81% against the slice's 1%
   power                           68.9 mW (58.8 mW of it the SRAM model's)
   cells                           60,277 placed, utilization 60.6%
   =============================== ===============================================

The excerpt of its report is ``excerpts/slice_signoff_1.txt``. Four checks failed:

- gatesim: every run failed from the second random start state at cycle 2 ("slice 0 slot 1 kind 4 ... was
  never accepted"). The testbench judged a half-flit that the random start left in the output register before
  reset had acted. The bench is being changed to judge no output before reset acts.
- structure: ``sp_cfg_wdata[31:3]`` are unread, by design. They are now listed with their reason.
- sdc: the slice's configuration gave no port budgets in shift mode. It now gives them.
- record: ``runs/signoff.csv`` had no row for the slice yet.

Mutants stood at 24 of 30 (80%, 85% needed); the control mutants at 95%.
