Runs
====

Each row is one run of the flow or of the sign-off that decided something. Figures are at the slow corner in the functional mode unless a column says otherwise. The record of each run is in this folder under the run's name.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first_synthesis
     - 6c29372
     - detailed placement
     - -3.709
     - -266
     - -0.62 (no tree)
     - not routed
     - not routed
     - 2,270,113 (synthesis)
     - :doc:`first_synthesis`
