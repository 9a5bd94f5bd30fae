Quillwort-BM
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   clocking
   design_review
