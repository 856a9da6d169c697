BATUQUE-ROB
===========

BATUQUE-ROB is the multiview fragment retire buffer of a render output partition, built as four
hardened ``rob_slice`` copies under ``rob_top`` in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
