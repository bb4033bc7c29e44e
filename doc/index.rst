Flow cache slice
================

.. toctree::
   :maxdepth: 2

   spec
   interface
   model_checking
   design_review
   integration
