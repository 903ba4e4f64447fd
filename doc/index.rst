Piton-HKC
=========

Piton-HKC is the hot-key request cache of one switch pipeline, closed flat in ASAP7 at 1.0625 GHz, and at 1.25 GHz
in release 1.2.

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   protocol_models
   checks
   integration
   design_review
