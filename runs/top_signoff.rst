Whole sign-off run of the top
=============================

The sign-off command ran every check on the routed top of commit 67f9452
(layout rebuilt on the slice views of commit fce61bd, ``-j 8 --record``), with
the slices read through their LEF, Liberty views and their own passing run. It
ended after 58.6 minutes. DRC (202 windows) and the timing audits of both
modes were the last checks to end.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, parasitics,
         corners, electrical (13 of 13), slack (42 of 42), rtl, macros,
         crossings (8 of 8), routing, bench (16 of 16), coverage, power,
         gatesim (24 of 24), lvs, ir (2 of 2), mutants, drc, exceptions,
         clocks (16 of 16), constrained (19 of 19), sdc (23 of 23), levels,
         goals
   N/A   frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mopti_ecmp: 29 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, at SS
     - +239.2 ps
   * - hold slack, func, at FF (SS +31.6 ps)
     - +8.8 ps
   * - clock insertion of ``clk`` at SS, skew, port skew
     - 514.8 ps, 17.5 ps, 9.3 ps
   * - cells placed at the top, hold buffers included
     - 32,267 (12,718 at synthesis)
   * - power at the workload
     - 153.1 mW, of which 148.0 mW in the eight slices' own runs
   * - static IR drop of the top, worst rail
     - 1.208% (8.45 mV), against 1.5%
   * - DRC
     - 0 judged violations on 202 of 1,008 windows
   * - mutants, all and control
     - 100% and 95% (19 of 20)

The only surviving mutant is number 109, the reset value of the update
engine's ``abort_last``. The bench explains why it cannot be seen at the ports
(testbench notes, Known gaps).

``make check-ir`` then added this run's drop to the slice's:

.. code-block:: text

   VDD: slice 0.237% (1.66 mV) + top 1.208% (8.45 mV) = 1.444% (10.11 mV, at most 2%) pass
   VSS: slice 0.239% (1.67 mV) + top 1.125% (7.87 mV) = 1.364% (9.54 mV, at most 2%) pass

An earlier reading of this record (1.116% and 0.606% for the top) took the
drop at the slices' supply pins only. The script reads the worst drop that
each run reports, so its figures are the ones that count.

The same layout was rebuilt from a clean checkout of commit 0b77ff8 with
``make signoff``. Its slice netlist, both DEFs and the slice's timing views
came out identical to this build's, and its slice run gave SIGNOFF PASS with
the same figures (28 passed; the lock check was not applicable in that
checkout).
