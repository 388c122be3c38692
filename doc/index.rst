Ferrite-GLU
===========

.. toctree::
   :maxdepth: 2

   specification
   interface
   model_checking
   integration
   design_review
