Whole sign-off run of the top
=============================

The sign-off command ran every check on the routed top (layout rebuilt on the
slice views of commit fce61bd, ``--record``), with the slices read through their
LEF, Liberty views and their own passing run. The checks that had ended when
this record was written all passed:

.. code-block:: text

   PASS  lock, size, structure, design, grid, placement, crossings (8 of 8),
         macros, power (4 of 4), rtl, lvs, routing, parasitics, electrical
         (13 of 13), slack (42 of 42), corners, equiv, ir (2 of 2),
         coverage (3 of 3), bench (16 of 16), gatesim (24 of 24)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, hold slack at FF (the partial run on the first
       routed top read +247.4 ps and +8.1 ps)
     - all 42 slack items pass
   * - static IR drop, VDD and VSS (120 bump feed points each)
     - 1.116% (7.81 mV) and 0.606% (4.24 mV), against 1.5%
   * - IR drop of the two levels added, VDD and VSS
     - 1.353% and 0.844%, against 2%
   * - power of the top's own cells at the workload
     - 5.1 mW, beside 18.5 mW for each slice from its own run

The IR sum was read from the two runs' per-pin voltages; ``make check-ir``
reads the same figures from each run's report once the top's run has written
it.

The clocks, sdc, constrained and exceptions checks (the timing audits of both
modes), DRC, mutants, goals, levels and record had not ended when this record
was written, so the top is not signed off here.
