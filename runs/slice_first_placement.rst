First slice placement
=====================

The slice was taken through floorplan, power grid, scan swap, global
placement, chain stitching, repair and detailed placement on the plan's outline
of 96.984 um by 112.32 um, with the three macro columns (descriptor R0, member
MY, a 10.08 um channel, next hop R0) and the header and result pins on the west
edge.

Congestion decided the placement density. At a target density of 0.6 the CRC
and key-builder logic piled into one block in the outer half. The global route
estimate read 119% at its worst spot, with 4.8% of the die above 100%. The
average cell density of the free area is about 26%, so the target was lowered
to 0.4, which spreads the XOR trees over the outer half.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - WNS (SS)
     - Worst spot
     - Area over 100%
   * - first
     - 0.6
     - +11.8 ps
     - 119%
     - 4.8%
   * - lower density
     - 0.4
     - -2.2 ps
     - 115%
     - 2.2%
   * - pins moved to tracks
     - 0.4
     - +0.5 ps
     - 114%
     - 1.4%
   * - keep-outs on the macro pin edges
     - 0.4
     - -7.1 ps
     - 114%
     - 1.9%

The keep-outs were reverted. The hot spot is over the south descriptor macro,
where only M5 and M6 are free, not at its pin edge, and the final global route
has no overflow.

The kept run: WNS +0.5 ps and TNS 0 at SS with 5% derates and 30 ps of
uncertainty and ideal clocks, the worst path from ``key_s3[72]`` through a CRC
tree and the hash select to ``level2_hash[1]``; 51% utilisation; four scan
chains of 357, 358, 358 and 358 flops; 14.3% SLVT; no slew, capacitance or
fanout violation; global route usage 19.8% with no overflow.

Other faults met on the way and fixed in the scripts: the north macros sat
0.15 um past the core (``place_macro`` rounds up to the row grid), the M6
straps were 8 nm off track, ``scan_en`` got no port buffer because the
placer skips inputs under case analysis, and the flop swap to scan flops had to
replace instances because the scan flop has more pins.

Open after this run: utilisation is 51% against the specification's starting
56%, hold is unrepaired (-13.5 ps at SS with ideal clocks), and the FF corner
and the shift mode were not run.
