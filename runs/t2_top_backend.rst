Top back end and flat timing (runs t2 and f1)
=============================================

The top was taken from placement through its clock tree, routing on M2 to M7 and the GDS assembly, on a scratch
copy built on the slice of run so1 (its views, final netlist, GDS and parasitics, 132.19 by 160.38 um). The
scripts are those of commit c0e467a; the run is not of a clean clone.

.. table:: Clock tree at the top (extracted, mean of early and late)

   ====== ======================== ================== ==========================================
   corner top registers            slice clock pins   slice registers against the top's
   ====== ======================== ================== ==========================================
   SS     451.4 ps (432 to 465)    192 to 202 ps      -5.2 to +0.4 ps
   FF     285.9 ps (275 to 302)    124 to 128 ps      -3.8 to +2.3 ps
   ====== ======================== ================== ==========================================

The tree builder alone left slices up to 16 ps off the top's registers; a balancing step after the tree and
again on global routes sizes each slice's clock buffer and adds one where a slice is early. Two leaves of 57
registers first reached 64 ps of clock slew at TT; leaves are now limited to 32 registers within 40 um (51 ps).
Hold repair added 6,081 buffers, mostly on the data-link receive inputs and the landing FIFO inputs. The top
then has 32,031 placed cells against the ceiling of 30,000 (synthesis gave 13,194, which the sign-off size check
judges).

Routing: global route left 41 gcell edges over their adjusted capacity and none over the real one; detailed
route ended with no violation and no antenna fault. A VSS strap on M5 stood 6 nm from the data-link pins on the
notch's west edge and left 10 violations; the route stage now removes the 30 supply vias within 0.1 um of a top
pin, a workaround whose real fix belongs in the grid script. The top's own final timing is setup +14.8 ps and hold
+5.2 ps; the sign-off command's slack, electrical and clocks checks passed (+12.0 and +2.2 ps; excerpt in
``excerpts/top_timing_t2.txt``). DRC and LVS of
the assembled GDS were not run.

Flat timing (f1), both netlists with each placement's parasitics, one corner a session:

.. table:: Flat timing

   ============ ========== ==========
   mode, corner setup      hold
   ============ ========== ==========
   func SS      +30.3 ps   +21.9 ps
   func FF      +218.8 ps  +4.2 ps
   shift SS     +528.7 ps  +21.9 ps
   shift FF     +735.9 ps  +4.2 ps
   ============ ========== ==========

The check of every placement against the slice's port budgets fails: 611 late misses at SS (462 on u_slice3,
mostly ``sp_rx_slots`` at up to 566 ps against 450) and 96 early ones at FF (``sp_tx_slots`` of u_slice2, down to
-12.1 ps). The top's repair times the slice pins against the slice's views, which leave 150 to 200 ps inside the
slice, so it filled the spine with weak repeaters (about 1.3 ps/um against the 0.55 ps/um that the budgets
assume). The next step is budget constraints at the slice pins in the top's flow. The check's spoiled input
(350 ps added into u_slice2's ``sp_rx_valid``) fails on that pin alone, as it must.
