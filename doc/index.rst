Dervock-RCF documents
=====================

.. toctree::
   :maxdepth: 1

   specification
   interface
   solver
   model
   integration
   design_review
