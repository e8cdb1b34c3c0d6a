Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty; clocks are ideal before the clock tree. Area is standard-cell area without macros, taps or fill.
The commit names the RTL and flow that the run used; "tree before" marks a run on files that were committed
later in the named commit.

.. table:: Runs

   ====== ===== ============================== ======================== ========= ========= ========= ========= ======= ===========
   run    level stage reached                  commit                   WNS (ps)  TNS (ps)  hold (ps) overflow  DRC     area (um2)
   ====== ===== ============================== ======================== ========= ========= ========= ========= ======= ===========
   s1     slice synthesis, WAYS 4              tree before 59061ec      -6 (est.)                                       8,307
   s2     slice synthesis, WAYS 2 (trial)      tree before 59061ec      +3 (est.)                                       7,098
   s3     slice placement, no setup repair     tree before daf7031      -109.5    -497      +8.4
   s4     slice placement, setup repair        daf7031                  -6.6      -6.6      +17.0
   t1     top   placement (slice views of s4)  cc05121                  +91.5     0         +23.8
   so1    slice routed, whole sign-off         1973e7e (RTL of cc05121) +14.7     0         +5.2 (FF) 0         0       10,505
   s5     slice placement, RTL restructured    e8aa0c4                  +7.1      0         +16.0
   e1     slice equivalence (no figures)       0546b17
   p1     slice placement, clean clone         01ca7db                  +3.1      0         +15.8
   p1     top   placement on the p1 slice      01ca7db                  +64.1     0         +24.2
   t2     top   routed, GDS (slice of so1)     c0e467a (scratch)        +14.8     0         +5.2      0         0
   f1     both  flat timing, func SS           c0e467a (scratch)        +30.3               +4.2 (FF)
   so2    slice routed, whole sign-off PASS    4959381 (RTL of 72501d5) +23.1     0         +7.8 (FF) 0         0       10,663
   t3     top   routed, budgets at slice pins  356915c                  +26.0     0         +6.9 (FF) 0         0       5,100
   e2     slice equivalence, EQUIVALENT        e9a8910
   to2    top   whole sign-off, six fails      166cf25                  +21.2     0         +7.4 (FF) 0         0       5,191
   to3    top   whole sign-off, power and ir   6903b35                  +21.6     0         +9.0 (FF) 0         0       5,100
                fail (command)
   f2     both  flat timing, all four modes    6903b35                  +21.5     0         +0.6 (FF)
                and corners, budgets, skew
   ir1    top   own IR drop, corner fails      6903b35
                VDD 28.5, VSS 17.7 mV (14 mV)
   ir2    top   own IR drop, bumps anchored    08e619c
                VDD 26.5, VSS 16.7 mV (14 mV)
   m1     both  surviving mutants, two caught  f3f3cfd
                control at the top 85 to 95%
   so3    slice whole sign-off PASS, goals     f3f3cfd (RTL of 72501d5) +23.1     0         +7.8 (FF) 0         0       10,663
   to4    top   whole sign-off, levels fail    f3f3cfd                  +21.6     0         +9.0 (FF) 0         0       5,100
   to5    top   whole sign-off OPEN (power and 0f25592                  +21.6     0         +9.0 (FF) 0         0       5,100
                ir on tool rows)
   ir3    top   sign-off power and ir on to5   98ebc41
                command 7.76% VDD, 7.90% VSS;
                own check 1.67% VDD, 1.49% VSS
   t4     top   routed, delay cells at slice   f1a9928 (slice of so3)   +29.2     0         +8.3 (FF) 0         0
                outputs; flat +42.1 / +7.8 ps
   b2     both  store bound, 30 entries        2a4950d
                store_bound_runs peaks at 28
   so4    slice whole sign-off, 30 entries     2a4950d                  +9.7      0         +8.9 (FF) 0         0
                (goals fail)
   b3     both  flit halves back to back,      aa655e0
                run definition of a pair
                store_flit_gap rejected at its
                gap; 12 bench runs pass
   t5     top   routed, GDS, 30-entry slice,   d8469da                  +11.8     0         +7.1 (FF) 325 (GR)  0
                landing FIFO heads kept
   so5    slice whole sign-off, 30 entries,    aa655e0                  +9.7      0         +8.9 (FF) 0         0
                --record (goals open)
   to6    top   whole sign-off on t5, --record d8469da                  +16.1     0         +6.2 (FF) 0         0
                (slew, ir, goals)
   t6     top   routed, hold cells beside      595c563                  +10.2     0         +8.3 (FF)           0
                their entries
   f3     both  flat timing on t6, SS and FF   595c563                  +7.0      0         +8.7 (FF)
                in func and shift
   rel1   both  make signoff, clean checkout   61cfeb4                  -4.4      -4.4
                (top on provisional views)
   rel2   top   rebuilt on final views, ECO;   c89cd6b                  +11.0     0         +7.0 (FF)           0
                sign-off lost with the machine
   rel3   both  make signoff, clean checkout;  786a35f                  +17.1     0         +8.1 (FF) 0         0       4,677
                OPEN on goals and tool row;
                flat +16.9 / +8.6 ps
   rel4   both  make signoff, clean checkout   4e74db0                  +17.1     0         +8.1 (FF) 0         0       4,677
                of release 1.0; same as rel3
   rel5   both  release bars on rel3's         4e74db0
                databases; slice fails on
                goals, top on ir, levels and
                goals
   ir4    top   grid trials on rel3's routed   tree before a73e84e
                top, sign-off power and ir;
                6.65% to 1.54%
   to7    top   routed on the new grid, GDS;   tree before 1cbf03c      +10.8     0         +7.6 (FF) 0         0
                sign-off ir PASS 1.55%
   rel6   both  make signoff, clean checkout;  a73e84e                  +2.1      0         +8.2 (FF) 0         1,156   4,527
                top ir PASS, drc and record
                FAIL, flat budget miss 7.0 ps
   to8    top   routed, stacks of four rows;   tree before 16c3a1e      +12.4     0         +7.5 (FF) 0
                sign-off --record, ir 1.47%,
                flat timing PASS
   rel7   both  make signoff, clean checkout;  14ad7e5                  +13.3     0         +8.4 (FF) 0         0       4,622
                OPEN on goals and levels;
                flat +30.7 / +8.8 ps
   h1g    top   routed, a mode for each        tree before e995322      +15.8     0         +5.4      0         0
                corner, one hold cell a pin;
                flat FAIL (tree built from FF)
   h1k    top   routed, SS read first,         tree of e995322,         +24.9     0         +8.5      0         0
                transmit nets kept out of      comments aside
                hold repair; flat PASS
   rel8   both  make signoff, clean checkout;  6a87e90                  +12.1     0         +4.9 (FF) 0         0       4,552
                OPEN on goals and levels;
                flat +26.8 / +0.3 ps
   h2a    both  routed, constraints read       tree before 5d88b6f      -76.0     -90.7     +5.7      0         0
                again on wires, slice at
                high effort; flat FAIL
   h2c    top   routed, constraints read       tree before 5d88b6f      +22.2     0         +7.8      0         0
                again on wires; flat PASS
   h2d    top   h2c, scan inputs without       tree before 5d88b6f      +19.1     0         +8.2      0         0
                budget; flat FAIL (pins 18.5
                ps apart)
   h2e    top   rel8's routed top and a hold   5d88b6f                  +12.1     0         +7.9 (FF) 0         0
                ECO at FF (--only slack)
   rel9   top   rel8's build from the eco      5d88b6f                  +12.1     0         +7.9 (FF) 0         0       4,552
                stage, top sign-off, own
                checks, hand-off; OPEN on
                goals and levels; flat +17.5
                / +7.9 ps
   rel10  both  make signoff, clean checkout;  61bff61                  +12.1     0         +7.9 (FF) 0         0       4,552
                the same as rel8 and rel9
                byte for byte; flat +17.5 /
                +7.9 ps
   o1b    slice placement, store entries in    tree before da01a31      -0.0 (at  0         +20.9                       8,048
                latches (trial), 128.30 um                              latches)
                wide
   o1c    slice placement, store slots in      tree before da01a31      -13.4     -28.5     +16.6                       3,795
                nine more way memories
                (trial), 102.38 um wide
   m2     both  survivors 5, 97 and 108        559c45b
                proved on miters; spoiled
                variants fail
   rel11  both  make signoff, clean checkout   8ffea5c                  +12.1     0         +7.9 (FF) 0         0       4,552
                on a replaced machine; every
                figure of rel10; flat +17.5 /
                +7.9 ps
   ====== ===== ============================== ======================== ========= ========= ========= ========= ======= ===========

The records of these runs are the files beside this one. Short excerpts of the sign-off reports are in
``excerpts/``.

Run p1 is ``make top-timing slice-timing`` on a clean clone of 01ca7db with four threads. Shift mode is clean
at both levels (slice +9,062 ps, top +514.9 ps, hold as in func). It meets the placement target of -47 ps
(5% of the period) at both levels.

Runs ci2 and ci3 are ``.ci/run`` on clean clones of 82e9d36 and 01ca7db with an empty HOME: CI PASS in 13 and
12 minutes. Both report the slice's equivalence proof as the listed miss ``slice_equivalence`` (no answer
within 900 s).
Run ci4, the same on c0e467a with the top's back end, also passed in 12 minutes.
Run ci5, the same on 6903b35, passed in 12 minutes; the slice's equivalence proof now ends EQUIVALENT (run e2),
so the gate no longer leans on a listed miss.

Runs so2 and to3 are ``signoff run signoff/NAME.toml --record``; ``signoff.csv`` beside this file is written by
that command and holds the figures of the last recorded run of each level. Run f2 is ``make flat-timing`` and
run ir1 ``make top-ir``, both on the databases of to3.
Run ci6, the same on 0f25592 with the bench of run m1, passed in 12 minutes.
Run ci7, the same on 9c5c9dd with the 30-entry store and its bench, passed in 11.5 minutes.
Run ci8, the same on c89cd6b, passed in 12 minutes.
Run ci9, the same on 786a35f, passed in 16 minutes beside run rel3.
Run ci10, the same on 4e74db0, the release commit, passed in 14 minutes.
Run ci11, the same on fe9d94f, the last commit of the release records, passed in 12 minutes.
Run ci12, the same on a73e84e, failed after 13 minutes in the floorplan check: the make include passed two
settings files where the check takes one, so the shell ran the second as a program. An earlier start of ci12
was stopped while the runs beside it had used up the memory. Commit 3a1c02c mends the include, and run ci13,
the same on 3a1c02c, passed in 14 minutes.
Run ci14, the same on 2dbcbc3 with the four-row stacks, passed in 14 minutes.
Runs h1a to h1k are the trials of ``runs/h1_top_hold_corners.rst``, each ``make top-gds`` from the floorplan on
the slice of rel3 in a working tree; the table keeps the two that decided something.
Run rel8, ``make -k signoff`` on a clean clone of e995322, was started beside the sign-off of h1k; the kernel's
out-of-memory killer stopped that sign-off after 23 minutes, and rel8 was stopped in the slice's sign-off,
unfinished, as it could not end within the session. It has no verdict.
Run ci15, ``.ci/run`` on a clean clone of ea38043 with an empty HOME, passed in 19 minutes beside the sign-off
of h1k.
Run rel8 was started again from nothing on a clean clone of 6a87e90 (``runs/rel8_make_signoff.rst``) and ended
with both levels SIGNOFF OPEN on goals (and the top's levels).
Runs h2a to h2e are the trials of ``runs/h2_flat_hold.rst``, each on a copy of rel8's build in a working tree;
the table gives the flow's finish figures of h2a, h2c and h2d, and for h2e the sign-off's ``slack`` alone.
Run rel9 is the top of 5d88b6f rebuilt from its eco stage in rel8's clone and signed off, with the own checks
and the hand-off (``runs/rel8_make_signoff.rst``).
Run ci16, ``.ci/run`` on a clean clone of 5d88b6f with an empty HOME, passed in 13 minutes beside run rel9.
Run ci17, the same on 61bff61, passed in 12 minutes beside run rel10.
Run rel10, ``make -k signoff`` on a clean clone of 61bff61, reads SIGNOFF OPEN at both levels on goals (and the
top's levels) with the figures of rel9 (``runs/rel8_make_signoff.rst``).
Run ci18, ``.ci/run`` on a clean clone of ce94542 with an empty HOME, passed in 13 minutes.
Run ci19, the same on 6dc4de6, passed in 13 minutes. Trial h2b, like h2a at medium effort, failed flat timing on
the clock pins' spread (18.1 ps).
Runs o1a to o1c are the attempts of ``runs/o1_outline.rst`` on the outline goals. Trial o1a is trial sA of
run h2 and has no row of its own. Trials o1b and o1c were each synthesized and placed in a working tree on a
clean clone of da01a31 with one receive store changed, and their bench passed; the area column is their
synthesized standard-cell area.
Run ci21, ``.ci/run`` on a clean clone of a911302 with an empty HOME, passed in 13 minutes. Run ci22, the same
on 8ffea5c on a replaced machine, passed in 12 minutes. Run rel11 is ``make -k signoff`` on a clean clone of
8ffea5c on that machine (``runs/rel8_make_signoff.rst``).
Run ci23, ``.ci/run`` on a clean clone of b778f44 with an empty HOME, passed in 12 minutes.
Run m2 is ``make prove-survivors`` and ``make prove-survivors-bad`` on 559c45b, whose RTL is that of 689661b
(``runs/m1_mutants.rst``, section Formal check).
Run ci20, ``.ci/run`` on a clean clone of 559c45b with an empty HOME, passed in 14 minutes beside run m2.
