Melaleuca-TLP documents
=======================

.. toctree::
   :hidden:

   interface
   specification
   models
   design_review
   integration
   release_notes

- :doc:`interface`: the ports, formats, registers and resets of the top and
  the slice, binding for the design and its testbench.
- :doc:`specification`: the design, its pipelines, floorplan, clocking, power
  and scan, with the derivation of every depth, length, size and budget.
- :doc:`models`: the protocol models, what each covers and leaves out, and
  what they found.
- :doc:`design_review`: the faults found in the architecture, with their
  fixes and the runs that cover them.
- :doc:`integration`: what the block needs from the chip, and the views it
  hands over.
- :doc:`release_notes`: what release 1.0 holds, which runs made it, and what
  stays open.
