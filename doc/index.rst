Aubagne-EFE
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   integration
   model
   verification
   design_review
