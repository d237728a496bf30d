SRAM clock gating
=================

Each SRAM wrapper now clocks its macro through a clock gate enabled by the
macro's own ``ce_in``, and the two macros of a table are interleaved on the
lowest bit of the word address (Mopti-ECMP plan, Tables in the macros and
SRAM clocks). The slice was rebuilt from synthesis four times on that RTL. Each
row below is the slice's sign-off run of one layout (``--only`` with slack,
clocks, placement, power and IR as listed), on the full-traffic window.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS
     - Hold at FF
     - Macros after the registers' mean, FF / SS
     - Hold cells
     - Cell area
   * - 1. ``ICGx4`` as each macro's leaf, repair at global route 5 ps past
       the clock, hold ECO on the router's extraction
     - +60.2 ps
     - -1.5 ps, 3 endpoints (``write_data`` into the next-hop macros'
       ``wd_in``)
     - 11 to 20 ps / 25 to 36 ps
     - 1,068, 87.4 um2
     -
   * - 2. ``ICGx8DC`` in SLVT
     - +27.5 ps (``size2_s7`` to ``scaled2_s8``)
     - +0.04 ps
     - 1 to 13 ps / 1 to 14 ps
     - 1,131, 89.2 um2
     - 1,817.5 um2
   * - 3. repair at global route 25 ps past the clock
     - +54.1 ps
     - +1.6 ps
     - the same
     - 1,130, 89.1 um2
     - 1,820.1 um2
   * - 4. hold ECO on sign-off's parasitics of the routed layout
     - +54.1 ps
     - +1.6 ps
     - 1 to 12 ps / 1 to 14 ps
     - 1,131, 89.2 um2
     - 1,820.1 um2

In attempt 1 the macro's gate drove its 25 fF clock pin in 28 to 31 ps at FF
and 55 to 58 ps at SS, against about 16 ps for the leaf buffer that it replaced
in release 1.1, so the macros fell behind the registers that drive them and the
write data missed the macros' 50 ps of hold by 1.5 ps, although the flow's own
analysis read +1.7 ps. A timing session on the same layout with the gates
swapped read the macros' clock pins 1 to 13 ps after the registers' mean with
``ICGx8DC`` in SLVT, the fastest gate of the kit, and 3 to 16 ps with it in LVT.

The setup of attempt 2 follows from a weaker repair of the same logic path:
global routing read it at -44.7 ps, and the repair aimed 5 ps past the clock.
Aimed 25 ps past, it ended 41.7 ps past on the global routes and at +54.1 ps
at sign-off, above the +46.9 ps of release 1.0, for 2.6 um2 of cell area.

Attempt 4 changes only where the hold ECO reads its parasitics. On the router's
extraction the slice's nets have about 7% more capacitance than on sign-off's
(run record ``slice_views``), and its padding fell short by up to 3 ps at
sign-off. The layout of attempt 4 went into release 1.2.

Power
-----

``scripts/power_classes`` on the slice's sign-off run of attempt 4, the
full-traffic window, with release 1.1 on the same window (run record
``power_baseline_1_1``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Attempt 4
   * - SRAMs, Liberty
     - 16.99 mW
     - 7.65 mW
   * - clock gates
     - 0.02 mW
     - 0.07 mW
   * - clock tree
     - 1.29 mW
     - 1.35 mW
   * - registers
     - 2.84 mW
     - 2.85 mW
   * - other logic
     - 6.48 mW
     - 6.39 mW
   * - Liberty sum
     - 27.62 mW
     - 18.31 mW
   * - allowance
     - none
     - 5.90 mW
   * - ``power_mw``
     - 27.62 mW
     - 24.21 mW

The rest of the slice, all but the SRAMs, comes to 10.66 mW against 10.63 mW,
0.3% above release 1.1. The six macros count 1.042 to 1.498 mW each by
Liberty, and ``scripts/macro_pulses`` finds each macro's clock pulses within
one of its enabled cycles (1,030.5 pulses for 1,030.0 enabled cycles on
descriptor macro 0, 702.5 for 702.0 on member macro 1).
