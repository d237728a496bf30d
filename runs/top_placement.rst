First top placement
===================

The top was synthesized with the slices as hard blocks read through their
placed-layout timing views (12,723 cells of its own, 6,139 registers kept),
placed on a die of 208.008 um by 480.000 um: 10.152 um strips, a 9.720 um
spine, 6.144 um gaps and end channels, the west column R0 and the east column
MY. Every coordinate comes from the slice's LEF.

Unaided, the placer put the engine's per-slice capture registers up to 99.9 um
and the slice reset registers up to 101.3 um from their slice pins, spread the
ring node from y = 1.6 um to 232 um, and put five of the eight station reset
registers in the spine. Regions were added step by step, each judged on the
placed timing and the global-route estimate:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (SS)
     - Tightest spot
     - Routability
   * - unaided
     - +248.8 ps
     - 79%
     - not checked
   * - regions by the slices' inner edges
     - +246.8 ps
     - 106%
     - will route
   * - station-reset regions as wide as the strips
     - detailed placement failed (DPL-0036)
     -
     -
   * - small station boxes, ring region
     - -568.1 ps (TNS -4,827.6 ps)
     - 138%
     - not checked
   * - plus an engine region
     - +99.0 ps
     - 135%
     - may not route
   * - register cones without shared cells
     - +236.4 ps
     - 138%
     - will not route
   * - inverters in the regions, a 10-row gap below them
     - +124.5 ps
     - 93%
     - will route

The placer keeps every other cell out of a region, even an inclusive one, so
the strip-wide boxes made repair insert 36,791 buffers and left detailed
placement 201,365 sites short. With only the ring node fenced, the engine was
drawn south into the strips. The copies' inverters, left outside the regions,
crowded the region edges. The kept run places every per-slice register within
21.9 um of its slice pin and every station within 10.6 um.

Other faults met and fixed: the tap insertion shaved the rows beside the slices
(now with a zero halo), the grid's strap count counted pairs, the chain
stitching crashed on the slices (hard blocks are now left out), and the port
buffers came out as SLVT BUFx3 (now RVT BUFx2).

The kept run: WNS +124.5 ps, TNS 0, hold +15.3 ps with ideal clocks, no slew,
capacitance or fanout violation, global route usage 4.8% with no overflow.
Scan chains 32 to 39 hold 643 flops each, chain 40 holds 751 and chain 41 240.
At FF, with the stations clocked 30 ps after the mean, every header input would
miss hold; that was left to the clock-tree stage.
