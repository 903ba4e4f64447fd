Piton-HKC
=========

Piton-HKC is the hot-key request cache of one switch pipeline, closed flat in ASAP7 at 1.0625 GHz. The
specification gives the design and its physical plan, the interface what is seen at the ports and registers, and
the units the modules that build it.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   integration
   design_review
