Static IR drop of the top
=========================

The routed top of release 1.2 passes the specification's 1.5% limit on the
full-traffic window by little: 1.430% on ``VDD`` and 1.489% on ``VSS`` (10.4
mV) at 214.75 mW, read by the sign-off run of the release build. The plan
(Power and IR drop, Bumps and top straps) estimates the top's share at about
2.2 mV. This record splits the worst drop along its path from the bumps, and
rebuilds the top with one more pair of M7 straps over the middle of each slice
column.

How the solver draws a slice's current
--------------------------------------

Sign-off's IR check gives each slice its 24.21 mW as one instance. Its script,
and the grid netlist that the solver writes for the same database, show that it
makes one node at the slice's centre, ties it through 1 mOhm to the middle of
each of the slice's 21 M6 pin shapes of the net, and draws the slice's 34.6 mA
there. No current enters along the pins, so all 21 pin middles of a slice sit
at one voltage (10.42 mV on every ``VSS`` pin of ``u_slice3``), and each pin
carries its share along its 0.288 um width (1.32 ohm/um) to the nearest M7
straps. In release 1.2 these lie 2.96 um (``VSS``, west column) and 2.44 um
(``VDD``, east column) from the pin middles.

Where the drop goes
-------------------

The split below follows the worst node to a bump. Voltages along the path were
rebuilt from sign-off's current file (current of every grid segment) and the
resistances of the solver's own grid netlist, and they agree with sign-off's
worst reading to 0.003 mV. At each step the path takes the segment that carries
the most current towards the bumps.

.. list-table:: Worst path of release 1.2 (sign-off run of the release build)
   :header-rows: 1

   * - Part of the path
     - ``VSS``, ``u_slice3`` (55.188, 62.096)
     - ``VDD``, ``u_slice4`` (152.820, 460.880)
   * - M6 pin, middle to nearest strap
     - 4.61 mV (2.96 um, 3.91 ohm, 1.18 mA)
     - 3.46 mV (2.44 um, 3.22 ohm, 1.07 mA)
   * - V6 (28 cuts an array)
     - 0.29 mV
     - 0.26 mV
   * - M7
     - 0.27 mV
     - 0.81 mV
   * - V7
     - 0.06 mV
     - 0.04 mV
   * - M8
     - 3.38 mV
     - 4.53 mV
   * - V8
     - 0.06 mV
     - 0.22 mV
   * - M9 to the bump
     - 1.77 mV
     - 0.70 mV
   * - total
     - 10.42 mV
     - 10.01 mV

Two parts make most of it. First, the current crowds into the straps nearest
the pin middles. Of the 36.0 mA that cross ``u_slice3``'s ``VSS`` V6 arrays,
18.4 mA use the 21 arrays of the strap at x = 52.224 and 8.3 mA those at
62.976, while the other six straps over the slice take 0.4 to 2.8 mA each.
``u_slice4``'s ``VDD`` is alike (19.7 mA at 155.264). Second, the middles of
the slice columns (x = 55.19 and 152.82) lie half-way between bump columns of
one supply: ``VSS`` bumps at x = 39.08 and 71.08 for the west column, ``VDD``
bumps at 139.08 and 171.08 for the east column. The current then crosses 16 to
21 um of 1.6 um M8 (0.25 ohm/um) to an M9 strap under a bump. For that reason
the worst ``VSS`` point is in the west column and the worst ``VDD`` point in
the east one. The via levels take 0.5 mV together and are not the problem.

The plan's estimate has no pin run, since it spreads each slice's current along
its pins, and it puts 1.3 mV in M8 and M9 against 5.1 to 5.2 mV read here.

Change
------

One more ``VDD`` and ``VSS`` pair of 0.544 um M7 straps, 0.16 um apart, is laid
over the middle of each slice column's M6 pins, four straps in all. The new
``VSS`` strap lies 0.108 um from the pin middles of the west column (x =
55.296), and the new ``VDD`` strap 0.628 um from those of the east column (x =
152.192). The straps then cover 11.1% of M7 over the slices instead of 9.9%,
and the router's M7 resource drops by 1.5%.

The top was rebuilt from its power grid stage (``make route-top``), and
``signoff run signoff/mopti_ecmp.toml`` read it twice, with ``--only power,ir``
and with ``--only slack,routing`` (both PASS). The rebuild also rewrote the
slice's GDS from the same DEF, with a new time stamp, and the top's power check
then no longer takes the slice's own run. The release file was put back before
the sign-off runs.

.. code-block:: text

   PASS  power        4 of 4 items passed
         note: each ecmp_slice counts with the 24.21 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Centre pair
   * - power on the full-traffic window
     - 214.75 mW
     - 214.71 mW
   * - drop, ``VDD``
     - 1.430% (10.01 mV, ``u_slice4``)
     - 1.269% (8.88 mV, ``input5647``)
   * - drop, ``VSS``
     - 1.489% (10.43 mV, ``u_slice3``)
     - 1.226% (8.58 mV, ``output6808``)
   * - worst slice pin, ``VDD`` and ``VSS``
     - 10.01 mV, 10.43 mV
     - 7.52 mV, 6.80 mV
   * - M7 resource of the global router
     - 2,387,509
     - 2,351,209
   * - global route overflow, M7 use
     - 0, 2.26%
     - 0, 2.35%
   * - routing, sign-off (violations, shorts, opens)
     - 0, 0, 0
     - 0, 0, 0
   * - wire length, of it on M7 (sign-off)
     - 173,865 um, 20,517 um
     - 173,703 um, 20,131 um
   * - setup slack, func, at SS (sign-off)
     - +256.2 ps
     - +252.7 ps
   * - hold slack, func, at FF (sign-off)
     - +0.5 ps
     - +0.6 ps
   * - WNS after repair at SS (flow)
     - +255.1 ps
     - +233.7 ps

On the same nodes the path now reads:

.. list-table:: Worst slice path with the centre pair
   :header-rows: 1

   * - Part of the path
     - ``VSS``, ``u_slice3`` (55.188, 62.096)
     - ``VDD``, ``u_slice4`` (152.820, 460.880)
   * - M6 pin
     - 0.00 mV
     - 0.84 mV
   * - V6
     - 0.49 mV
     - 0.23 mV
   * - M7
     - 0.40 mV
     - 2.91 mV
   * - V7
     - 0.06 mV
     - 0.24 mV
   * - M8
     - 3.60 mV
     - 3.10 mV
   * - V8
     - 0.15 mV
     - 0.21 mV
   * - M9
     - 2.10 mV
     - 0.00 mV
   * - total
     - 6.79 mV
     - 7.52 mV

The worst points are now the top's own cells at the die's edges, which read
8.89 mV (``VDD``) and 8.63 mV (``VSS``) before the change as well. About 4.5 mV
of each lies in the 18 nm M2 rail, over the 6.4 um (``VSS``, west edge) and 7.1
um (``VDD``, east edge) to the outermost strap of the supply, at x = 8.000 and
199.424, and most of the rest in M8 and M9 on the way to bumps 28 to 30 um
away. A strap of each supply nearer the core's edges is the next step if more
margin is needed. It was not tried, and because the top's pins on M4 to M6 line
those edges, their access from M7 would have to be checked with it.

Not checked
-----------

The path splits come from sign-off's output files and the solver's netlist,
not from a sign-off figure, and only the worst slice node of each rail and the
two edge cells were followed. The solver's point feed overstates the pin run,
since in the slice the M5 straps join each M6 pin every 2.592 um, so part of
the gain is in the model rather than in the metal. The slice's own drop was not
run again and ``make check-ir`` was not run (1.269% + 0.237% = 1.506%, against
2%). DRC, LVS, antenna, the flat timing and the other sign-off checks were not
run on the rebuilt top. The setup and hold figures of the release column come
from the release build's whole sign-off run.
