Simeulue-CSE
============

Simeulue-CSE is the SR-IOV configuration space engine of one x16 host
controller of the SmartNIC's PCIe endpoint. It serves type-0 configuration
reads and writes for four PFs and up to 4,092 VFs, as one flat ASAP7 block
at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   release
   design_review
   model
