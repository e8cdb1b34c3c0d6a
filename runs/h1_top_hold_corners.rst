Run h1: hold cells at the slice outputs, one a pin
==================================================

Run h1 is a series of top layouts on the slice of run rel3, each ``make top-gds`` (with ``make flat-timing``
from h1h on) in a working tree, to meet the target of at most one hold cell behind each slice output
(``top_cells``). The last layout, h1k, was then given to ``signoff run signoff/top.toml --record``; see the
end of this record for how that run stands.

Cause
-----

Run to8 padded 1,996 slice outputs at the clock tree stage, with needs of 0 to 51.7 ps (median 35.7 ps), and
58 of them ended with two to six hold cells, since the largest delay cell gives 38 ps at FF. The records
until now read that need as the FF figure. It is not. The stage's pad step took the pin's least hold slack
over both corners, and a dump of each corner's slack at every transmit output, from to8's placement at the
point of the pad step, gives:

.. table:: Hold need at the 1,880 transmit outputs before the pads, margin 6 ps (to8's placement)

   ======= ============= ============= ================ ================
   corner  need, median  need, most    outputs over     outputs over
                                       22 ps            38 ps
   ======= ============= ============= ================ ================
   SS      36.2 ps       51.7 ps       1,833            692
   FF      10.8 ps       24.4 ps       25               0
   ======= ============= ============= ================ ================

The worst path at SS is the check of the slice pin as a port of the top, which the flow constraints add so
that the top meets the slice's budgets (specification, section Port budgets):

.. code-block:: text

   384.3 ^ u_tx_arb.g_landing[1].g_entry[0].entry[359]$_DFF_P_/CLK   (reference register, early arrival)
    43.0   input external delay                                     (8 ps uncertainty + 35 ps hold share)
   427.5 v u_tx_arb.g_landing[3].g_entry[2].entry[314]$_DFF_P_/D
   454.9 ^ u_tx_arb.g_landing[3].g_entry[2].entry[314]$_DFF_P_/CLK   (capture, late arrival)
   -45.7   slack (VIOLATED)

The budgets count a slice output's hold from the reference register's late arrival, and this check launches
from its early one, so the flow gives back the gap between the two. That gap is about 60 ps at SS and 39 ps
at FF, and the flow gave back 35 ps at both corners, since one mode serves both. At SS the check therefore
asked 25 ps more than the budgets do. The flat check, which counts from the late arrival at each corner,
read +26.1 ps of hold at SS on the same layout (run to8), against +8.8 ps at FF.

Two other readings rule out other causes. The need does not follow the slice's clock-to-output at the pin
(correlation 0.07 over the 1,880 outputs against the fast view's least delay), so a hold share inside the
slice would only shift it. The twelve groups of landing entries are balanced among themselves: the medians of
their late arrivals at SS lie between 441.4 and 447.4 ps, so the tree is not the cause either.

Fix
---

* Each corner is a scene with a mode of its own (flow/top/corners.tcl), and the flow constraints give back
  55 ps of the hold share at SS and 35 ps at FF, each a little short of its corner's gap; the setup share is
  60 ps at both, as before. The libraries are read SS first, so that the tree builder sizes the tree as it
  did with one mode.
* The pad step chooses each delay cell by the pin's need at SS and at FF against the cell's delay at that
  corner, and aims 4 ps past the routing stage's hold margin of 8 ps (flow/top/hold.tcl).
* The pad step also runs at the routing stage, before its hold repair: a pin that falls short, or that has
  hold buffers that a repair put ahead of its cell, behind it or on the branch to one of its entries, gets
  one larger cell in place of them all.
* Hold repair, at both stages and after routing, leaves the transmit outputs' nets alone. Its default
  padding of ends that meet the margin narrowly stays for every other net.
* Only the transmit outputs (``sp_tx_*``) are padded; the other slice outputs go to the top's ports or the
  register bus and are left to hold repair.

Trials
------

Each row adds its change to the row above, unless it says otherwise. The hold cells per output are from
``make hold-cells``, the slack is the finish stage's own reading, and flat timing was run from h1g on.

.. table:: Trials of run h1, all on the slice of rel3

   ====== ================================================ ============= ================ ============ ===========
   trial  change                                           outputs with  outputs with one finish       flat hold
                                                           2 to 6 cells  cell             setup, hold  FF, SS
                                                                                          (ps)         (ps)
   ====== ================================================ ============= ================ ============ ===========
   to8    one mode, pads at 6 ps by FF delays              58            1,940            +12.4, +7.5  +8.8, +26.1
   h1a    a mode for each corner                           621           1,255            +23.3, +8.0
   h1b    pads chosen at each corner, aimed at 12 ps       496           1,380            +15.2, +6.2
   h1c    the routing stage grows short pads               409           1,492            +13.2, +6.5
   h1d    and replaces lines of hold cells by one          857           1,019            +37.0, +6.7
   h1e    hold repair pads only misses (both stages)       291           1,585            +18.2, +6.5
   h1f    branch buffers replaced too; the repair after    0             2,160            +16.1, +5.0
          routing pads only misses
   h1g    only the transmit outputs padded                 0             1,874            +15.8, +5.4  +2.8, +26.1
   h1h    libraries read SS first                          0             1,876            +26.5, +5.5  +4.8, +19.7
   h1i    the repair after routing aims at 8 ps            0             1,876            +26.5, +8.1  +4.8, +19.7
   h1k    h1h, with the transmit nets kept out of hold     0             1,876            +24.9, +8.5  +5.1, +24.2
          repair in place of padding only misses
   ====== ================================================ ============= ================ ============ ===========

The modes alone made things worse (h1a): with smaller pads, the routing stage's repair, which aims at 8 ps
against the clock tree stage's 6 ps, put a buffer behind 621 of them. The trials h1b to h1f read where each
added buffer came from: the routing stage's shift of a few ps (h1b, h1c), hold buffers that setup repair adds
before the pad step, on the branch to one of a pin's three entries (h1f), and the default padding of ends
that meet the margin narrowly (h1e, h1f). In h1f the routing stage padded 286 fabric outputs as well, which
need no delay cell, so h1g pads the transmit outputs alone.

Flat timing of h1g failed: the clock pins of the four placements stood 12.2 ps apart at SS against 10, one
input of ``u_slice3`` missed its late budget by 0.9 ps, and hold at FF read +2.8 ps. The tree out of the
clock tree stage was not to8's: with the libraries read in name order, the FF views came first, and the
slices' pins came out of the tree up to 23 ps later. Read SS first (h1h), the tree is to8's to the tenth of a
ps and flat timing passes, with +4.8 ps of hold at FF on ``scan_in[26]`` into ``u_slice3``. That path had
more in hand in to8 from the default padding of narrow ends, which h1e to h1i had turned off; a higher margin
after routing (h1i) does not reach it, since the flow reads that path at +8 ps or more. Trial h1j kept the
transmit nets out of the repair after routing only, and changed nothing, since that repair found no end
under its margin.

Result
------

.. table:: Before and after

   =============================================== ================ ================
   figure                                          rel7 (as to8)    h1k
   =============================================== ================ ================
   placed cells, without taps and fill             27,320           27,146
   hold cells (delay cells and buffers)            5,693            4,558
   slice outputs with one hold cell                1,940            1,876
   slice outputs with two to six                   58               0
   top setup, finish stage (SS and FF)             +12.4 ps (to8)   +24.9 ps
   top hold, finish stage (SS and FF)              +7.5 ps (to8)    +8.5 ps
   flat setup, func SS                             +30.7 ps         +31.4 ps
   least late margin of a slice budget (SS)        +8.9 ps          +27.2 ps
   flat hold, func FF                              +8.8 ps          +5.1 ps
   flat hold, func SS                              +26.1 ps         +24.2 ps
   clock pins of the placements, spread SS and FF  5.0, 8.0 ps      6.2, 5.8 ps
   =============================================== ================ ================

The placed cells of h1k by group are drawn in ``runs/h1k_cell_groups.png``, written by ``python3
scripts/layout_picture.py cells`` on its routed DEF (the recipe of ``make runs/top_cell_groups.png`` with
another output); the cell counts above are that script's.

Not done
--------

Run h1k rebuilt the top alone, in a working tree, on the slice of rel3, with the flow of commit e995322 (whose
files differ from the layout's only in comments); a clean-checkout ``make signoff`` of that commit has not been
run. Flat hold at FF fell from +8.8 ps to +5.1 ps, below the 6 ps that the specification keeps for the flat
view (section Clocking). The path is ``scan_in[26]`` into a receive entry of ``u_slice3``, through the same
top input buffer as in rel7; the flat reference register stands 1.2 ps earlier at FF than in rel7, which
accounts for part of it, and the rest was not traced. The nominal delays of the delay cells are read from the kit's tables at one
load and slew, and the 4 ps aim past the margin is the shift that the trials met, not a bound.

The sign-off of h1k (``signoff run signoff/top.toml -j 8 --record``) was started beside run rel8, a
``make signoff`` on a clean checkout of e995322. After 23 minutes, with 10 of its checks passed, the kernel's
out-of-memory killer stopped it (10.3 GB resident) while rel8 ran the slice's layout and sign-off beside it,
and rel8 was then stopped as well, in the slice's sign-off, since it could not end within the session. The
sign-off of h1k was started again alone, at 12:19, and was still running its ``drc`` when this record was
written: by then 25 of its checks had passed and none had failed, ``ir``, ``routing``, ``lvs``, ``clocks`` and
``power`` among them. Its timing reports read +12.1 ps of setup at SS (+13.3 ps in rel7) and +4.9 ps of hold
at FF (+8.4 ps in rel7), the least hold on ``scan_in[25]`` into ``u_slice3``, the path that flat timing reads
at +5.1 ps. It was stopped at the end of the session, with no verdict, and no figures were recorded. The
excerpts of this sign-off and of h1k's flat timing are ``runs/excerpts/top_signoff_h1k.txt`` and
``flat_timing_h1k.txt``.
