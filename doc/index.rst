Aubagne-EFE
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   model
   verification
   design_review
