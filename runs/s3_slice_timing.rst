Slice placement timing (runs s3, s4 and s5)
===========================================

The first placement of the slice missed the target of -47 ps (5% of the period) at SS with ideal clocks.

.. code-block:: text

   mode    func   clocks ideal
   setup_wns_ps    -109.5
   setup_tns_ps    -497
   setup_failing_endpoints 16

The misses were RTL paths. The distance-1 same-stream compare (``e1_line - e2_line`` into ``e2_ahead_hit``)
was a 51-bit subtract followed by a range check, on a header register with a 268 ps slew. The bypass select of
the in-flight bases sat in front of the SRAM compare in the same cycle (-49 ps). The store's head select into
the decoder's response output crossed the SRAM columns (-46 ps). The slot FIFO's free-space sum fed the ready
registers on the far side of the slice (-35 ps), and the ready register both drove its pin and gated the header
capture, so placement pulled it 58 um from the pin.

Setup repair in the placement stage took the slice to -6.6 ps (s4). The RTL was then restructured (s5): the
range check became an equality of the upper 36 bits, or of their successor, chosen by the borrow of the low 15
bits; the compares against the requests one to three ahead moved a stage earlier, from registers; the packer
sends a fit bit for each count of slots in flight, which the fabric interface picks beside the pins; each ready
pin got its own register; the store keeps its four oldest released entries one-hot.

.. table:: Before and after

   ===================================== ========== ==========
   figure                                s3 and s4  s5
   ===================================== ========== ==========
   global placement, scan_en held low    -127.1     +7.9
   after the placement stage             -54.1      +7.1
   failing endpoints after placement     51         0
   registers                             16,148     16,797
   ===================================== ========== ==========

(The s3 and s4 column of the first two rows is the earlier RTL placed again on the flow of s5, whose outline
follows the netlist.) All twelve bench runs gave identical logs and figures on the old and the new RTL. The
global placement log still shows -43.6 ps, all of it on paths from ``scan_en``, which both sign-off modes hold
by case analysis. The stages from the clock tree on take those paths out; the placement stages keep them, so
that the gate's check_setup still finds every endpoint constrained (a trial that cut them there left 16,832
scan-enable pins unconstrained and stopped the gate). Placement is noisy at this margin: placements at
densities 0.58 to 0.66 gave +8 to -70 ps, with one outlier at -185 ps on the crossing from E3 to the slot FIFO.
