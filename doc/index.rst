Subscription fan-out engine
===========================

The subscription fan-out engine copies each normalized market-data event to the consumers subscribed to its instrument, for 256 consumers in eight partitions. It is built in ASAP7 at 1.0625 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   physical
