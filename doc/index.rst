Hessle-MRE
==========

Hessle-MRE is the multicast replication engine of one 400GbE egress port.

.. toctree::
   :maxdepth: 2

   interface
   plan
   models
   integration
   design_review
