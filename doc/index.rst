.. ---------------------------------------------------------------------------
.. index.rst : documentation contents
.. ---------------------------------------------------------------------------

======================================
Heideite-ITE SAS initiator task engine
======================================

The task engine binds host I/O to SAS initiator tags and sends SSP and STP commands on
eight phys. It is hardened in IHP SG13G2 at 140 MHz as a top level with four phy-pair
slices.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   model_checking
   design_review
