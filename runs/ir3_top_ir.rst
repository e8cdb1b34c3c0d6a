Static IR drop at the top (run ir3)
===================================

The locked top limits no longer give the SRAMs a power of their own at the top, so the sign-off command's
``power`` and ``ir`` checks now run there, each slice counting with the power of its own sign-off run.

Run ir3 is ``signoff run signoff/top.toml --only power,ir`` on the routed top of run to5, and the same on run
t4's layout, with identical results:

.. code-block:: text

   PASS  power        4 of 4 items passed, 191 s
           note: each mel_slice counts with the 70.47 mW of its own run
   FAIL  ir           0 of 2 items passed, 620 s
           fail drop/VDD: 7.7614 % (at most 2), 54.3 mV at u_slice0 (260.862, 430.926)
           fail drop/VSS: 7.8971 % (at most 2), 55.3 mV at u_slice3 (76.77, 90.222)
   figures: power_mw=290.92

Cause
-----

The total is 290.9 mW: 4 x 70.47 mW of slices (58.8 mW of each is the eight SRAMs, their Liberty power with the
1.5 mW estimate added to it) and 9.05 mW of the top's own cells on the workload. Every worst point is the node
at the middle of a slice (``runs/ir3_top_ir_map.png``, both rails). The command's analysis joins each placement
of the hardened slice as one instance, whose current is drawn at the middle of each of the slice's supply pin
shapes: 25 M5 straps a rail, 0.12 um wide and 158 um long. Its current maps show the 100 mA of a slice climbing
down the top's via stacks nearest the middle row and running along the straps to their middles:

.. code-block:: text

   M5-M6 stacks over u_slice0   500, together 101.1 mA, the largest 2.25 mA at (266.3, 427.1)
   the same in the router's own analysis   1,000 segments, the largest 0.20 mA

The arithmetic agrees with 54 mV. Each strap carries 4 mA. The nearest stacks stand 3.85 um either side of the
middle, 32 squares of M5 at 0.463 ohm each, so 7.4 ohm in parallel and 30 mV. Two stacks of four cuts a via
level (11.8, 8.2 and 8.2 ohm a cut) add 3.5 ohm and 14 mV, and the mesh above them the rest. The top's own
cells see at most 14.6 mV, along the die's east edge beside u_slice0, which that slice's current pulls down,
and 6.1 mV at the inner corner by the arbiter.

A real slice draws its current through its own rails along the whole length of each strap, and the slice's own
sign-off holds its drop to 0.81%. Meeting 14 mV in the command's model would need, for both rails at once, a via
stack of under 2 ohm landing at the exact middle of every strap of every slice. The M8 straps of the two rails
stand 4 um apart at an 8 um pitch, while the slice rows stand 170.4 um apart, which is not a multiple of 8, so
no one mesh puts both rails on the middle row of all three rows of slices. This is recorded as a limitation of
the command (signoff/pending, ``top:ir``).

The corner by the arbiter
-------------------------

The project's own check of runs ir1 and ir2 read 26.5 mV at the inner corner. It set every input of the top
toggling at an estimated activity of 0.1, which gave the top's cells 16.7 mW, and replaced each SRAM's power by
the 1.5 mW estimate. On the workload the top's cells draw 9.05 mW, and a 60 um box around the corner draws
0.81 mW (1.2 mA): 0.33 mW in the arbiter and output register, 0.27 mW in the receive broadcast and 0.21 mW in
other cells. The hold buffers there do not toggle on the workload. The corner's drop in the command's analysis
is 6.1 mV, most of it from the slices' currents in the shared mesh.

Own check
---------

The project's check (``make top-ir``) now takes the same power as the command: each slice at its run's
``power_mw``, each of the top's cells at its power in the top's run. It is kept because it shows what the
command cannot: the drop of the top's grid with each slice's current spread over its straps, as the router's
own analysis spreads it.

.. table:: Project check, before and after, on to5's layout

   ======================= =================== =========================
   figure                  ir2 (estimate)      ir3 (sign-off's power)
   ======================= =================== =========================
   slices                  4 x 23.7 mW         4 x 70.47 mW
   top's cells             16.7 mW             9.05 mW
   VDD worst               26.5 mV (corner)    11.7 mV (1.67%)
   VSS worst               16.7 mV (corner)    10.4 mV (1.49%)
   slices' pins            3.3 mV              8.5 mV VDD, 9.7 mV VSS
   ======================= =================== =========================

Its spoiled twin, with VDD fed at one point, still fails. A check that reads no drop at all now fails too,
because a run without Liberty left every power unset and read 0.0 mV.

Not done: no change to the grid was tried against the command's model, for the reason above.
