Stettler-ECC
============

Stettler-ECC is the cross-layer ECC slice between an HBM4 memory controller
and its PHY for eight channels, built in ASAP7 at 1.0 GHz. These documents
specify it and tell you how to verify and integrate it.

.. toctree::
   :maxdepth: 2

   plan
   interface
   retry_model
   integration
   design_review
