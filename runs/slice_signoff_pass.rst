Slice signed off
================

With the bench passing and the M5 straps at half pitch, the third whole
sign-off run of the slice (layout of commit fce61bd, ``--record``) ended:

.. code-block:: text

   SIGNOFF PASS ecmp_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. code-block:: text

   figures: bench_lookups_per_cycle=8 bench_latency_cycles=12
   synth_cells=9040 die_area_um2=9874.3 core_area_um2=9446.4
   cell_area_um2=1901.3 power_mw=18.506 setup_slack_ns=0.05827
   hold_slack_ns=0.003973

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +58.3 ps
   * - hold slack, worst mode and corner
     - +4.0 ps
   * - utilisation, routed
     - 57.8%
   * - power at the workload (macros)
     - 18.51 mW (16.92 mW)
   * - static IR drop
     - 0.239% (1.67 mV)
   * - clock latency, skew, port skew, clock slew
     - 211 ps, 35.3 ps, 19.7 ps, 21.0 ps
   * - mutants caught, all and control logic
     - 100%, 100%
   * - line and branch coverage
     - passed (131 of 131 lines and 33 of 33 branches in the bench's own
       coverage run)
   * - DRC violations, stock markers
     - 0, 13,944 (the kit's stock classes)

The bench was still being strengthened while this run read it, so a second
run on the committed bench (commit 15a5e13, same layout) followed, with its own
output folder. It ended ``SIGNOFF PASS ecmp_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, its record check now comparing the
figures with runs/signoff.csv.

Not applicable: the kit has no antenna rules, and this configuration lists no
fault, no frozen start and no rebuilt view.
