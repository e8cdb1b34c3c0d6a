Top rebuilt against the slice's budgets, flat timing and the top's IR drop (runs t3, f2 and ir1)
================================================================================================

The top was rebuilt from synthesis on the slice of run so2 (its views, one corner a session). Eight threads,
on the project's build folder. Each change below was judged on the routed top, which takes about three
minutes.

Budgets at the slice pins. Run f1 had 707 slice pins over the slice's port budgets, because the top's
repair timed the slice pins against the slice's views alone. The top's layout stages now read
``constraints/top_flow.sdc``: the sign-off constraints, and every slice pin as a port of the top with the
slice's share of the cycle as its external delay. At placement the receive broadcast to ``u_slice3`` then met
its 450 ps with 34.6 ps to spare (it had reached 609.7 ps), and only ``u_slice0``'s lowest fabric receive
outputs missed, by 46.2 ps, which moved the slice's fabric pins to the northern 70 um of its west edge (run
so2).

Stale delays at the tree. The tree stage reads the constraints before and after building the tree. With
``-add_delay`` the slice-pin delays of the ideal clocks stayed beside those of the built tree, so the stage
repaired against paths 476 ps short and added 3,637 buffers and 6,759 hold buffers. Without it the stage
starts from -103.8 ps.

Derate gap. A check against a reference register launches on its late arrival and captures on its early one.
On the routed top the two stand 61.5 ps apart at SS and 39.0 ps at FF, so the flow's slice-pin delays give
back 60 ps of the setup share and 35 ps of the hold share. With only 8 ps given back for hold, the fabric
inputs of ``u_slice0`` missed hold by 21.7 ps at FF.

Port skew. The first whole top run (to2) failed the clocks check: the data-link output register, behind its
own clock gate and two buffer levels, was clocked 49.7 ps after the mean arrival (at most 47.05 ps), 56 of 991
port registers over. With the tree builder's levels balanced across clock gates the check passes (run
``--only clocks``, 16 of 16).

IR drop. The sign-off command stops at the top (see the open items), and the project's own check stands in.
It first read 60.7 mV on VDD: the two rails just above the notch had no vias to the M5 straps, and their
cells were fed along the rails from the spine. Those two rows now end at the notch's west edge. The check then
read the slices' pins at 12.3 mV with each slice at its sign-off power, which counts each SRAM at its view's
5.9 mW plus the 1.5 mW estimate; at the specification's 1.5 mW a slice draws 23.7 mW and its pins see
5.0 mV. The inner corner, where the arbiter, the data-link output register and the clock root stand, still
drops 28.5 mV on VDD and 17.7 mV on VSS against 14 mV. Anchoring the bump array at the notch's inner corner
(a row just above the notch, a column just west of it) brought the slices' pins to 3.3 mV and the corner to
26.5 and 16.7 mV, and was kept. Three trials were taken back: M5 straps at 4 um in place of 8 um brought the
corner to 20.6 mV but cost 24 ps of setup and left 2 routing violations, M9 straps at 4 um brought it to
23.5 mV with 166 routing violations, and eight cuts in place of four in the stacks from M5 to M8 brought it
to 23.7 mV at a cost of 11 ps of setup. Within the corner the drop is 20 mV right at an M5 strap and 26.5 mV
halfway between two, so most of it lies above the rails.

.. table:: Routed top

   ========================== ========= ========= =============== ============ ============
   run                        setup SS  hold FF   placed cells    hold buffers DRC (router)
   ========================== ========= ========= =============== ============ ============
   t2 (slice of so1)          +14.8 ps  +5.2 ps   32,031          6,081        0
   t3, budgets, stale delays  +17.1 ps  +5.4 ps   39,708          not counted  0
   t3, stale delays mended    +13.3 ps  +5.9 ps   33,551          10,499       0
   t3, final                  +26.0 ps  +6.9 ps   32,964          9,901        0
   ========================== ========= ========= =============== ============ ============

Flat timing (f2), both final netlists with each placement's parasitics from the sign-off runs so2 and to3,
one mode and corner a session (``make flat-timing``):

.. table:: Flat timing

   ============ ========== ========= ======================================= ==============================
   mode, corner setup      hold      budgets, least margin (late, early)     port registers off the mean
   ============ ========== ========= ======================================= ==============================
   func SS      +21.5 ps   +29.6 ps  0 misses (+1.0, +27.2 ps)               +3.1 to +6.8 ps (limit 10)
   func FF      +233.2 ps  +0.6 ps   0 misses (+61.9, +11.3 ps)              +1.9 to +7.0 ps
   shift SS     +517.3 ps  +29.6 ps  functional mode only                    as func
   shift FF     +726.5 ps  +0.6 ps   functional mode only                    as func
   ============ ========== ========= ======================================= ==============================

The four slice clock pins stand within 6.1 ps of each other at SS and 1.7 ps at FF. The least late margin is
``u_slice3``'s ``sp_rx_slots[383]``, the far end of the receive broadcast. The least hold slack (+0.6 ps at
FF) is on the top's data-link receive inputs (``dl_rx_data[409]`` to the broadcast's input register), where the
top's own sign-off reads +9.0 ps. The flat run counts the input delay from the mean arrival over both levels;
the cause of the 8 ps between the two readings was not traced. Excerpts of the worst paths are in
``excerpts/flat_timing_f2.txt``.

Hold buffers. One trial took the twelve landing entries' clock gates two buffer stages up the tree, so that
the entry registers would be clocked before the slices' outputs change. The balance step then moved the
slices earlier with the top's mean arrival, which the entries dominate, and the hold buffers rose from 9,901
to about 13,900 with setup at +16.3 ps; it was taken back, and the rebuilt top equals that of run to3 to the
byte. The hold buffers on the landing FIFO inputs (one or two for each of the 5,628 entry registers) and the
corner's IR drop stay open.
