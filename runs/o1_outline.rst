Run o1: three attempts on the outline goals
===========================================

The outline goals were frozen for a slice with a 24-entry receive store: 133.92 x 160.38 um (21,478.1 um2)
for the slice and 337.824 x 521.10 um (176,040.1 um2) for the top. Since the store grew to 30 entries (run
b2), the slice's floorplan gives 150.768 x 160.38 um (24,180.2 um2) and the top 371.52 x 521.10 um
(193,599.1 um2), runs rel8 to rel10. Run o1 makes three attempts on the slice's outline, each a trial in a
working tree of its own on a clean clone of da01a31, and carries each to the top's outline by the top
floorplan's own arithmetic. None is taken into the design.

Cause
-----

The floorplan sizes the slice from its netlist: the cell area, with every register counted as its scan twin
(SDFHx1, 0.3645 um2), and the eight way memories, at the specification's 52% starting utilization, with the
plan's height of 160.38 um kept. Run rel10's floorplan log reads::

   outline: cells 10337 um2 as scan flops, memories 1873 um2, die 150.77 x 160.38 um

The goal needs the counted area 1,390 um2 lower, 11% of 12,210 um2. The receive store holds most of it:
14,070 entry registers (5,129 um2 as scan registers) and the 30-way AND-OR read multiplexers of its two heads.
Trial o1c below measures the slots' share: with their 13,440 registers and read multiplexers gone, the netlist
loses 21,180 cells and 5,103 um2 of standard cells, about 7,700 cells and 1,180 um2 of them beside the
registers. The top adds a fixed 69.98 um to twice the slice's width
(west margin, spine and three channels), and its height is three slices with margins and channels, so the
top's box follows the slice's width alone.

The slice's shape is not a way out either. At the slice's present area, a sweep of its width from 100 to 400
um through the top's arithmetic finds the smallest top box at a slice 252.7 um wide and 95.7 um tall:
575.42 x 326.70 um, 187,991 um2, still 7% over the top's goal, and that slice no longer fits the plan's
columns or its pin edges.

Attempts
--------

.. table:: Attempts on the outline (slice placed with ideal clocks at SS in func)

   ========================= ============ ============ ============ ============ ============
   figure                    rel10        o1a          o1b          o1c          goal
   ========================= ============ ============ ============ ============ ============
   change                    none         synthesis    entries in   slots in way
                                          at high      latches      memories
                                          effort
   synthesized cells         48,201       46,847       49,365       27,021
   registers                 19,725       19,725       6,124 and    6,035
                                                       14,070
                                                       latches
   way memories              8            8            8            17
   counted area (um2)        12,210       12,162       10,367       8,214
   slice die (um)            150.768 x    150.336 x    128.304 x    102.384 x    133.92 x
                             160.38       160.38       160.38       160.38       160.38
   slice die (um2)           24,180.2     24,110.9     20,577.4     16,420.3     21,478.1
   top box (um2, arithmetic) 193,599.1    193,148.8    170,187.1    143,173.3    176,040.1
   setup at placement (ps)   -45.1                     -0.0 (latch  -13.4
                                                       ends), +9.0
                                                       elsewhere
   hold at placement (ps)    +16.2                     +20.9        +16.6
   scan registers            19,725       19,725       6,124        6,035
   ========================= ============ ============ ============ ============ ============

The rel10 column's placement figures come from the flow's placed-timing script run on rel10's placed
database; the slice closes after its clock tree and repair stages (setup +9.7 ps at sign-off). The top box of
rel10 is measured, the others are the top floorplan's formula on the trial slice's width. Trial o1a was not
placed in this run (run h2, trial sA, laid it out).

o1a: synthesis at high effort
   Trial sA of run h2, taken here for its outline: 0.45% less area (10,685.4 against 10,733.2 um2) gives one
   0.432 um step of die width. Synthesis cannot reach the goal, because the area is registers and their read
   multiplexers, which no mapping removes, and its top missed flat timing (run h2, trial h2a).

o1b: store entries in latches
   Each entry's 469 registers became positive level latches (DHLx1, 0.2187 um2 against 0.3645 um2 counted)
   behind a latch wrapper, opened by the entry's own clock gate. Because the gate's high phase falls in the
   cycle after allocation, when the arrival registers may already hold the next half-flit, a 469-bit write
   register behind its own clock gate feeds the entries. The bench passed (15 of 15), the slice placed at
   128.304 um wide, and the router's global estimate overflowed 8 tracks on 6 edges against 3 on 3 for
   rel10. What limits it:

   - Full scan is lost for 14,070 of the slice's 20,194 sequential cells. The scan swap stage reports
     ``scan flops: 6124`` against 19,725, and the latches are reachable only through the write register and
     the read multiplexers, so combinational test of the store is gone. The specification asks for full scan
     throughout.
   - Timing treats each latch as open on the edge that launches the write register. The write path borrows
     168 ps (``actual time borrow 168.33``), and every read of the store is about 90 ps later than from a
     register, ending at ``u_rx_decode.a_first[46]`` with +179.1 ps at placement. Synthesis warns of a
     possible difference between the RTL and the netlist where a head register reads an entry on the edge
     that opens it (nine warnings, on ``head0_kind``, ``head1_kind`` and the decoder's first and second slot
     registers); that this only touches free entries was not proved.
   - The latch is on the flow's list of cells that synthesis must not use, so the trial overrides it, and
     the bench ran 11 times as long (1,834 s against 164 s), which makes the mutant and gate-level runs
     impractical at their present lengths.

o1c: store slots in way memories
   The allocation, records, release queue, head selects and kinds stayed in registers, and the slots went
   into nine 1R1W 64x64 memories behind the project's memory wrapper: seven for head0's slots and two more
   for the slots 1 and 2 that head1 gives the decoder, each written at the entry's index and read at the
   head's next index on the edge that loads the head registers. The bench passed (15 of 15) and the four-state
   check passed. Placed in three columns of three beside the decoder, the slice reached -13.4 ps at placement
   on a path that does not touch the memories; the memories' worst setup is +93.7 ps on the read address,
   which the decoder's pop now drives. Two earlier memory arrangements failed at placement (-1,358 and -576
   ps) and were dropped. What limits it:

   - It puts 17 memories in each slice and 68 in the design, where the specification gives 8 and
     32, and the project's floorplan check expects 8.
   - The sign-off counts each memory's clock pin power from its Liberty model (5.85 mW on rel10's slice) and
     the specification's 1.5 mW on top of it, so nine more memories add about 66 mW to a slice of 70.2 mW
     (an estimate from rel10's power report, not a run), where the 14,070 registers they replace draw about
     0.35 mW. The slice's IR drop, 0.81% against its share of 1%, was not computed.
   - The 13,440 slot bits leave the scan chains, and the kit's memory has no memory test.

Outcome
-------

Two attempts meet the outline at placement, and each does so by giving up a rule of the specification: full scan (o1b) or
the memory count and with it the power and IR-drop plan (o1c). The attempt that keeps every rule,
o1a, leaves the slice at 24,110.9 um2. The design stays at rel10's outline, and ``slice:goals`` and
``top:goals`` stay listed with rel10's figures. Trial o1c also brings the slice to 27,021 cells, near the
plan's estimate of 24,000, which bears on ``slice_cells``; it is not taken for the same reasons.

Not done or not checked
-----------------------

- Neither trial went past placement: no clock tree, routing, sign-off, equivalence, mutants or scan-shift
  simulation, and the top was not built on either. The top figures are arithmetic.
- Trial o1b's latch enables were timed with ideal clocks only, with no check of minimum pulse width at the
  latches.
- Trial o1c's power is an estimate from rel10's report, and its hold at the memory inputs after the clock
  tree was not measured (+60.1 ps with ideal clocks).
- The trial trees are kept outside the repository and are not part of any build.
