First synthesis and the number of ways (runs s1 and s2)
=======================================================

The first synthesis of the whole slice at SS, with four ways and a 16-entry receive store, gave 38,220
cells, 12,303 of them registers, and 8,307 um2, against the plan's estimate of 24,000 cells. A trial with two
ways gave 36,266 cells and 11,936 registers.

.. table:: Trial synthesis of the slice

   ====== ======= ======= ========= =======
   WAYS   cells   flops   area um2  SRAMs
   ====== ======= ======= ========= =======
   4      38,220  12,303  8,307     8
   2      36,266  11,936  7,098     4
   ====== ======= ======= ========= =======

A way costs about 1,000 cells and two SRAMs. The receive store's entries (469 bits each) hold over 7,500 of
the registers, so no number of ways brings the slice near 24,000 cells, and two ways would halve the 32 SRAMs
that the plan gives. WAYS stays at 4. The count is recorded as over the estimate, with the store as its cause;
the ceiling of 48,000 cells is kept.
