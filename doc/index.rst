rv40_recon
==========

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   signoff_checks
   design_review
