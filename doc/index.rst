==========
Bajada-PCE
==========

Bajada-PCE is the page copy engine of one slice of a server processor's mesh
system cache, built in ASAP7 for 1.125 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
