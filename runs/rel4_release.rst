Release 1.0: runs rel4 and rel5
===============================

Run rel4 is ``make -k signoff THREADS=8 JOBS=8 HANDOFF_RUN=rel4`` on a fresh clone of commit 4e74db0, the
release commit, with an empty build folder. It took 127 minutes, most of it beside the release runs below.
Commit 4e74db0 differs from that of run rel3 (786a35f) in records, pending reasons, pictures and one make
target that counts hold cells, and in no design, constraint or flow file.

.. code-block:: text

   SIGNOFF OPEN slice (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN top (not signed off): 26 passed; open: ir, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults
   manifest: 22 files, 1152386343 bytes, commit 4e74db0d180f, dirty no, run rel4

Against run rel3 and the README
-------------------------------

Run rel4 reproduces run rel3. Every figure line of both sign-offs, every verdict and every line of flat timing
is the same, and the routed DEF of each level is the same file. The GDS files differ only in the dates of their
library and structure records, and the SPEF files only in their ``*DATE`` lines. Every own check passed and
every spoiled twin failed, as in rel3. The README's targets table takes its figures from rel3 and so holds
for rel4 unchanged.

.. table:: Figures of the two runs

   =============================== ============ ============
   figure                          rel3         rel4
   =============================== ============ ============
   slice setup (SS), hold (FF)     +9.7, +8.9   +9.7, +8.9
   top setup (SS), hold (FF)       +17.1, +8.1  +17.1, +8.1
   flat setup (SS), hold (FF)      +16.9, +8.6  +16.9, +8.6
   top power (mW)                  289.34       289.34
   top cell area (um2)             4,676.6      4,676.6
   hand-off files                  22, dirty    22, clean
   =============================== ============ ============

Release bars (run rel5)
-----------------------

Run rel5 is ``signoff run signoff/NAME.toml --release -j 4`` at each level on the databases of run rel3, from a
checkout of 4e74db0 beside the locked limits, so that ``lock`` is compared there.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  goals        1 of 3 items passed, 0 s
           fail die_area_um2: 24180 (at most 21478) [open: the receive store grew from 24 to 30 entries ...]
           fail die_width_um: 150.77 (at most 133.92) [open: ...]
   SIGNOFF FAIL slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 3156 s
           fail drop/VDD: 6.6544 % (at most 2), 46.6 mV at u_slice0 (286.458, 430.926) [open: tool: ...]
           fail drop/VSS: 7.1823 % (at most 2), 50.3 mV at u_slice3 (84.87, 90.222) [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  goals        5 of 7 items passed, 0 s
   SIGNOFF FAIL top (not signed off): 27 passed; failed: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so both levels fail on exactly the items that ``signoff/pending``
lists: the slice on its outline goals, and the top on its outline goals, the IR tool row and ``levels``, which
follows the slice. Every other check of both levels passed, DRC and the record among them. The excerpts are in ``runs/excerpts/slice_release_rel5.txt`` and ``top_release_rel5.txt``.

Not done
--------

The first try of the top's release run, beside the slice's and run rel4, was ended by the machine's
out-of-memory killer after its placement check. A second, from the working checkout, was stopped at its start
so that the run would read the files of 4e74db0 alone. The third ran to its end once the slice's had ended.
