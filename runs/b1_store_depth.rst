Receive store depth (bench runs replay and random_resets)
=========================================================

The specification derives 16 half-flit entries for the receive store: 6 awaiting their verdict, 8 for the
burst of a conforming sender and 2 at the decoder. With 16 entries the testbench lost headers and set
``STATUS.overflow`` although its data-link model kept to the slot bound of the interface document:

.. code-block:: text

   replay +seed=7         cycle 1980  slice 0  header missing, STATUS.overflow set
   random_resets +seed=6  cycle 2043  slice 2  STATUS.overflow read 1
   random_resets +seed=9  cycle 1512  slice 3  (responses only)

Two causes were found. First, a ring of entries kept the entries of a bad flit taken until they reached the
head, behind a slowly draining good entry; the store now takes entries from a free list and frees a bad
flit's entries at its verdict. Second, the derivation assumes full half-flits, while the push rule sends part
full ones, each of which takes a whole entry, and a replay followed by the sender's held burst came to about
21 entries in a case worked by hand. The slot bound alone also allows traffic that the decoder cannot drain
(three responses a cycle), so the interface document now bounds each class and the half-flits as well.

With 24 entries every run passes, the three above included. The 8 entries beyond the derived 16 (3,752 flops
a slice) are the margin that these runs showed, not a derived figure. Not checked: a testbench data-link model
that enforces the per-class and half-flit bounds; the model still enforces only the slot bound, which is the
harder case for the store.
