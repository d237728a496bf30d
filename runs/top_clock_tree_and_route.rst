Top clock tree and routing
==========================

The core clock enters under the spine and runs up it to a node in each half.
Each node feeds the clock pins of its four slices and, through the gaps, a node
in each station strip with a tap per row. Station clock gates sit at their taps,
and the free-running station registers get a buffer of their own so that they
can be balanced against the gated ones. The tree is balanced against the
insertion delay in each slice's routed timing view (about 198 ps at SS and
120 ps at FF).

The first balance used placement estimates with the platform's wire values,
which overstated the long feeds through the gaps (54.3 ps estimated against
39.1 ps extracted). The stations came out 20 to 35 ps early against the
slices: the worst boundary difference was 38.5 ps at SS and 22.2 ps at FF, and
routing-stage hold repair added 4,277 buffers. Balancing on global routes alone
made it worse (31.4 ps), because clock routes changed from run to run. The
estimates now use the extraction rules, the trunk is held to M6 and M7, and the
balance runs on global routes with one target for all groups.

.. list-table::
   :header-rows: 1

   * - Balance
     - Worst boundary, SS
     - Worst boundary, FF
     - Skew
   * - placement estimates
     - 38.5 ps
     - 22.2 ps
     - 42.5 ps
   * - global routes only
     - 31.4 ps
     -
     - 47.9 ps
   * - extraction rules, trunk on M6 and M7
     - 17.5 ps
     - 10.4 ps
     - 22.0 ps

The header and grant inputs missed hold by 61.1 ps at SS and 47.2 ps at FF on
4,891 endpoints after the tree, because the input delay counts from the
reference register's early arrival while the station captures late, with no
reconvergence credit between the two. Most inputs took two delay cells. The
router first padded ends that already met the margin (17,900 delay cells on a
test copy); with padding of missed ends only, 9,788 hold buffers remain. A hold
round had turned a BUFx5 of the ``scan_en`` tree into an HB1xp67 driving 16 fF,
which broke the slew limit on four pins at 0.377 ns, so a last slew repair runs
with ``scan_en`` freed.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup / hold
     - FF setup / hold
     - Notes
   * - placement, ideal clocks
     - +245.4 / +15.4 ps
     -
     -
   * - clock tree, before repair
     - +225.5 / -61.1 ps
     - +348.6 / -47.2 ps
     - hold TNS -257 ns
   * - clock tree, repaired
     - +247.0 / +31.9 ps
     - +362.0 / +10.0 ps
     - 9,655 hold buffers
   * - global route, repaired
     - +236.4 / +32.4 ps
     - +348.2 / +10.0 ps
     - no overflow
   * - routed, extracted
     - +232.0 / +31.8 ps
     - +346.5 / +9.2 ps
     - router DRC 0 (563 at the first iteration)

The sign-off command on the routed top, ``--only
slack,clocks,electrical,placement,routing``, read +247.4 ps of setup at SS,
+8.1 ps of hold at FF, a latency of 502.6 ps at SS, 21.2 ps of skew, 11.1 ps of
port skew and 18.6 ps of clock slew, and passed placement, routing, electrical
and clocks. Its slack check failed only on a pending row with nothing under it,
since removed.

The plan's estimate of one HB4xp67 per header input is now about two, some
1,500 um2 of delay cells against 968 um2 planned. Not run on this layout: grid,
IR drop, power, DRC, LVS, macros, levels and the function checks.
