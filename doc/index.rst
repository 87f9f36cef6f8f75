Load issue scheduler
====================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release
   release-1.1
