tonbridge-sbr
=============

``tonbridge_sbr`` is the subband recombiner slice of a coherent optical DSP,
hardened as an ASAP7 macro that the chip abuts 32 times per tributary.

.. toctree::
   :maxdepth: 2

   specification
   interface
   verification
   integration
   pin_order
   design_review
