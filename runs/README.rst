Runs
====

One row per run that decided something. Figures are at SS with 5% derates and
the specification's uncertainty unless a column says otherwise. Clocks are
ideal before the clock tree. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis, ``HASHES`` 1 to 3
     - slice
     - synthesis
     - -39.4 ps (before repair)
     - -195 ps
     -
     -
     -
     - 9,046 cells, 4,905 um2
     - slice_trial_synthesis
   * - first placement, density 0.6
     - slice
     - placement
     - +11.8 ps
     -
     -
     - 4.8% of the die over 100%
     -
     -
     - slice_first_placement
   * - first placement, density 0.4
     - slice
     - placement
     - +0.5 ps
     - 0
     - -13.5 ps (unrepaired)
     - 0
     -
     - 51% utilisation
     - slice_first_placement
